.. --------------------------------------------------------------------
.. route.rst
.. Routing runs R1 to R3 and the final database
.. --------------------------------------------------------------------

==========================
Routing runs R1 to R3
==========================

1 Setup
=======

``grt.tcl`` routes globally on Metal2 to Metal5 with the layer reserves of
0.65, 0.5, 0.15 and 0.15, repairs design rules, setup and hold on the
global-route parasitics, repairs antennas and places the fill cells.
``route.tcl`` routes in detail with a fixed seed and eight threads and
repairs antennas in rounds. ``final.tcl`` adds the metal fill, writes the
database, DEF and netlist, and extracts the parasitics with the kit's
rules. Slack below is the stage's own reading, with both corners loaded
and scan mode free.

Every stage estimates wires with the layer RC of ``flow/layer_rc.tcl``,
which ``make layer-rc`` fits to the extraction of a routed layout (section
7), in place of the platform's values for Metal2 to Metal5.

2 Runs
======

R1 took the clock trees of C5 (``runs/cts.rst``) on the RTL of commit
0661e45. Global routing left no overflow. Detailed routing first stopped
on a deprecated option (DRT-0509), and the second attempt reached no
violation after about 25 minutes, but its antenna repair could not place
its diodes, since the fill cells held every free site:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

The fill is now taken out around each antenna round. The third attempt
stopped in the third iteration of one antenna repair, whose own global
route found no room:

.. code-block:: text

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair now takes one iteration a round, and the database is saved
after the first detailed route. R1 was not routed again.

R2 is the final RTL of commit 7ccb6c0 with the trees of C6, built into
``build/flow2``. Its incremental global route first stopped on a clock
net:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_g_chip\[13\].u_tag_queue.g_entry\[1\].entry_clock: heap underflow during 3D maze routing.

The tree builder's non-default rule is taken off the 668 clock nets before
global routing, and the run passed. Detailed routing went from 20,164
violations to none in seven iterations, and three antenna rounds took the
antenna violations from 37 to 8 to none, in 30 minutes in all.

.. table:: Runs

   ====  ==============  ========  ========  ===========  ==========  =======  ========
   Run   Stage           Overflow  WNS (ns)  Hold (ns)    Wire (mm)   DRC      Antenna
   ====  ==============  ========  ========  ===========  ==========  =======  ========
   R1    global route    0         -1.87     -0.37        7,449       \-       0
   R1    detailed route  \-        \-        \-           \-          0        40
   R2    global route    0         -1.67     -0.53        7,302       \-       0
   R2    detailed route  \-        \-        \-           \-          0        0
   ====  ==============  ========  ========  ===========  ==========  =======  ========

WNS and hold are the worst at either corner after the repair at global
route, from ``10_grt.rpt``. The worst setup paths are capture-mode paths
from group 0 readers to the aligner in group 1, which have a quarter shift
period (-1.67 ns), and the stream outputs (-0.60 ns). The worst hold is
at fast from the readers to the aligner, whose sub-tree is clocked about
0.8 ns after theirs.

3 Timing repair on the routed database
======================================

``eco.tcl`` reads the routed database with parasitics from a session of
its own and repairs setup and hold. On R2 it stopped in ``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout3989/X' and net 'net3973' at grid (2156400, 1400400): found route to 1 pins, expected 4

The antenna rounds changed wires that the global routes still describe.
The stage now routes every net globally again before the repair. On R2
the repair then ran, from -2.36 to -0.79 ns of setup in its own session
and with 247 hold buffers, but the incremental global route that follows
had not ended after 25 minutes and was stopped. Unchanged cells are now
locked while the new ones are legalized (``signoff help closing``), which
cut the nets to route again from 2,750 to 1,338. The second attempt ended
in 23 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 114 net violations.

The rerouted long nets broke antenna rules again, so the stage now has
the antenna rounds of the route stage as well. That version has not been
run on R2. No ECO has entered a final database, and the stage is still
left out of the chain to it.

4 Final database
================

The final database of R2 was written into ``build/flow2a``. Its GDS held
61,404 TopMetal2 shapes from the kit's metal fill rules, found by the
project's TopMetal2 script. The fill stage now takes the kit's rules
without TopMetal2, and the final database was written again into
``build/flow2b``, on which the sign-off runs of ``runs/signoff.rst`` were
made.

5 Run R3
========

R3 is the layout that ``make signoff`` built from a clean clone of commit
99b686c, with the clock trees of C16 (``runs/cts.rst``) and the clock nets
on Metal4 and Metal5. The global route stage took 871 s (the same stage
took 2,572 s on the trees of C13 in a run that was stopped), left no
overflow, and ended at -1.05 ns of setup and -0.72 ns of hold. Detailed
routing reached no violation after its first pass, and the antenna rounds
left 33, 4 and then no violation.

.. table:: Routing runs

   ====  ==============  ========  ========  ===========  =======  ========
   Run   Stage           Overflow  WNS (ns)  Hold (ns)    DRC      Antenna
   ====  ==============  ========  ========  ===========  =======  ========
   R2    global route    0         -1.67     -0.53        \-       0
   R3    global route    0         -1.05     -0.72        \-       0
   R3    detailed route  \-        -2.21     -0.47        0        0
   ====  ==============  ========  ========  ===========  =======  ========

The slack of R3's detailed route is the final stage's own reading in
``func`` with the nominal extraction at both corners.

6 ECO on R3
===========

``eco.tcl`` was run three times on the routed database of R3, each into a
folder of its own, with ``final.tcl`` after it. The first run took its
parasitics from the extraction only. Its repair fixed hold (219 buffers)
and most setup paths, but every net that repair_design built fell back to
a wire load model without wire, and it split the BIST read broadcast with
buf_1 cells:

.. code-block:: text

   3.28    7.35 ^ fanout11296/X (sg13g2_buf_1)
  -3.63   slack (VIOLATED)

.. table:: First ECO on R3, final stage's reading in func

   =======================  ==========  ==========
   Figure                   R3          After ECO
   =======================  ==========  ==========
   setup, slow (ns)         -2.21       -3.63
   setup TNS, slow (ns)     -87.6       -40.4
   hold, slow (ns)          -0.17       +0.05
   hold, fast (ns)          -0.47       -0.08
   cell area (um2)          1,136,547   1,144,494
   =======================  ==========  ==========

The stage now estimates the parasitics from its fresh global route. The
second run then stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The incremental route now accepts congestion and leaves it to the
detailed router. In the third run the repair reached +0.002 ns of setup on
its global-route estimates, with hold left at -0.27 ns (RSZ-0064), and the
detailed route ended with no violation. The first antenna round then
stopped:

.. code-block:: text

   antenna violations, round 1: 100
   [ERROR DRT-0352] Input route guides are congested.

The antenna repair's own global route had kept the congestion that the
incremental route was allowed to end with. Where that congestion lies,
and why the first run's repair left none, has not been read. No ECO
database of R3 with clean antennas and sound timing exists, and the stage
stays out of the chain.

The same stage was run once more on the routed trial G2 (section 7), at
four threads. Its repair on the fresh global route took setup from -1.26
to -0.30 ns (one endpoint, chip 14's pause register) and hold from -1.50
ns (``u_regs.reg_rdata[23]/SCD``) to +0.03 ns, but its global route again
ended with congestion (GRT-0115), and the detailed route stopped on it:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The first global route of the stage, made over the whole routed design,
is where the congestion arises; how to route only the changed nets from
the routed state has not been found.

7 Layer RC and global route trials G1 to G3
===========================================

On R3 the final stage's extracted timing was far worse than the global
route stage had estimated: setup -2.21 ns and TNS -87.6 ns against -1.05
and -5.3 ns. The worst path ran from a chip 3 reader's status bit to the
aligner through an ``a221oi_1`` that drove 190 fF in 2.99 ns, and a
``buf_2`` that drove 521 fF. Their nets cross the SRAM rows, which close
Metal2 to Metal4, so the router takes them round through a gap or the
east strip: net10025 is 2,814 um long between pins 720 um apart, and its
global route was 3,283 um, so the routes had been foreseen. The estimate
was not: the platform's layer RC gives Metal5, which carries most of
these wires, 0.086 fF/um.

``scripts/layer_lengths.tcl`` reads the routed length of each layer for
1,000 nets of R3 whose pins span over 50 um, and ``scripts/layer_rc.py``
fits each net's capacitance and resistance in the SPEF to those lengths
(693 nets matched, median capacitance error 13%). The generator fails on
an empty length file (``FAIL only 0 sampled nets found``).

.. table:: Layer RC, platform and fit to R3

   ======  ===================  ===================  =================  =================
   Layer   Platform (fF/um)     Fit (fF/um)          Platform (ohm/um)  Fit (ohm/um)
   ======  ===================  ===================  =================  =================
   Metal2  0.169                0.160                2.54               3.58
   Metal3  0.183                0.144                1.54               0.98
   Metal4  0.166                0.162                0.63               0.66
   Metal5  0.086                0.184                0.68               0.58
   ======  ===================  ===================  =================  =================

Three trials then ran from R3's stitched placement, each into a folder of
its own at eight threads, through placement, clock trees and global
route:

- G1: the fitted layer RC; repair with 20% slew and capacitance margin
  and the fanout limit of 8 (R3 had fanouts up to 33 on repair buffers).
- G2: G1, and tree buffers that legalization had put across an SRAM row
  from their loads moved beside them (53), with a buffer of its own for
  far loads of spread tree nets (80). On R3 the leaf buffer of four
  aligner registers stood 500 um south of them, below the SRAM rows, and
  their clock pins saw 0.93 ns of slew at slow; the group 1 scan enable
  and reset stages in the south strip hung on chip 4's shift tree in the
  north channel (0.99 ns).
- G3: G2, and the shift sub-trees of all four groups brought to one
  insertion from their group's edge (116 delay cells in six rounds; the
  groups had ended 5.26, 4.34, 4.37 and 3.82 ns after their edges, and a
  capture path from group 0 to group 1 has 10 ns). The clock cells are
  held while repair's cells are legalized, and the repair at global route
  runs a second time on the rerouted nets.

.. table:: Global route trials, stage's own reading, worst at either corner

   =====  ===============  ==========  ==========  ==========  ===========
   Run    Before repair    Setup       Setup TNS   Hold        Hold cells
          setup (ns)       (ns)        (ns)        (ns)        at CTS
   =====  ===============  ==========  ==========  ==========  ===========
   R3     -5.81            -1.05       -5.3        -0.72       794
   G1     -8.36            -1.03       -29.2       -0.81       768
   G2     -8.04            -0.22       -0.44       -0.90       932
   G3     -9.09            -0.28       -0.28       -0.19       939
   =====  ===============  ==========  ==========  ==========  ===========

The fitted RC shows the long wires at their cost before repair, which then
buffers them. In G1 and G2 the repair reached +0.03 ns of hold, and the
stage ended at -0.81 and -0.90 ns: the worst hold path of G1 took 1.17 ns
at fast into chip 6's core multiplexer from a trunk buffer. The cause was
taken to be the legalization of the new cells moving tree cells, whose
nets the incremental route then routes again; this was not traced net by
net. G3, with the tree held, reads -0.05 ns of hold after its first
repair and -0.19 ns at the end, on aligner to chip 4 reader paths; its one setup miss is a shift
path from the link shadow to chip 13's pause register (-0.28 ns). G3 is
the flow of commit 74c4756.

G2 was also routed in detail, at four threads (71 minutes), and its final
stage run, to see whether the global route's estimate now holds after
extraction. Detailed routing left no violation, and the antenna rounds
left 24, 3, 1 and then no violation.

.. table:: G2 after extraction, final stage's reading in func

   =======================  ==========  ==========
   Figure                   R3          G2
   =======================  ==========  ==========
   setup, slow (ns)         -2.21       -0.54
   setup TNS, slow (ns)     -87.6       -4.9
   hold, slow (ns)          -0.17       -0.37
   hold, fast (ns)          -0.47       -0.65
   cell area (um2)          1,136,547   1,152,728
   =======================  ==========  ==========

Extraction now costs G2 0.32 ns of setup against its global route, where
it cost R3 1.16 ns. The worst setup paths are inside the row 1 merge lane
(``data_stage`` to ``beat_data`` through ``buf_1`` fanout buffers), and the
worst hold paths are ``link_data`` inputs of chip 4 and aligner to reader
paths, which G3's second repair addresses.

8 Run R4
========

R4 is the layout that ``make signoff`` built from a clean clone of commit
4333502 with an empty build folder: the flow of G3 with the functional
constraints' narrower cut of hold at the scan ports (the flow then repairs
hold from ``scan_in`` on the shift clocks). Placement and clock trees are
the same as G3's (C18). The global route stage took 1,498 s and left no
overflow; detailed routing reached no violation in its first pass, and
the antenna rounds left 32, 6, 2 and then no violation.

.. table:: Routing runs R3 and R4

   ====  ==============  ========  ========  ===========  =======  ========
   Run   Stage           Overflow  WNS (ns)  Hold (ns)    DRC      Antenna
   ====  ==============  ========  ========  ===========  =======  ========
   R3    global route    0         -1.05     -0.72        \-       0
   R3    detailed route  \-        -2.21     -0.47        0        0
   R4    global route    0         -0.61     -0.23        \-       0
   R4    detailed route  \-        -0.51     -0.33        0        0
   ====  ==============  ========  ========  ===========  =======  ========

The detailed route row is the final stage's reading in ``func`` after
extraction (setup TNS -6.6 ns against R3's -87.6 ns; cell area 1,158,246
um2, utilization 55.85%). Its worst setup paths are in the row 1 merge
lane (``data_stage[5]`` to ``beat_data``, -0.51 ns) and in chip 15's
reader (``head_copy`` to ``match_frame``, -0.43 ns). Its worst hold paths
end in the aligner's ``release_enable`` registers (-0.33 ns at fast).

The aligner's ``release_enable`` registers are also the latest on the
clock: 4.30 ns at slow on R4, against 3.33 ns at the aligner on R3. The
clock stage moved their leaf buffers beside them, which fixed their clock
pin slew, but the leaf buffers then lie far apart, and the buffer above
them, ``clksplit_0`` (``buf_8``), drives 0.80 pF to them in 1.42 ns. The
tree stage balances on placement estimates and does not see this.

9 Trial G4: the sign-off's RC corners
=====================================

The sign-off times the slow corner with the extraction's capacitance
times 1.12 and the fast corner with 0.88, while the flow estimates and
extracts nominal RC: the final stage read -0.51 ns of setup on R4 where
the sign-off read -1.30 ns. Trial G4 ran the global route stage on R4's
clock tree database with the fitted layer capacitance scaled by 1.12 at
slow and by 0.88 at fast, from uncommitted work, at eight threads.

.. table:: Global route stage, R4 and G4, stage's own reading

   ======  ===============  ==========  ==========  ==========  ==========
   Run     Before repair    Setup       Setup TNS   Hold slow   Hold fast
           setup (ns)       (ns)        (ns)        (ns)        (ns)
   ======  ===============  ==========  ==========  ==========  ==========
   R4      -9.46            -0.61       -5.4        +0.04       -0.23
   G4      -13.12           -0.64       -4.7        -0.03       -0.42
   ======  ===============  ==========  ==========  ==========  ==========

G4 reaches about the same setup as R4 on the scaled capacitance, from
which a sign-off reading nearer the flow's may be expected; G4 was not
routed, so that is not shown, and the scaling is not in the flow.

10 Global route trials G5 and G6
================================

Trials G5 and G6 ran the global route stage on the clock tree databases
of C20 and C22 (``cts.rst``, section 9), with the sign-off's RC corners in
every estimate, at eight and four threads. Neither was routed in detail.

.. table:: Global route stage, stage's own reading

   ======  ===============  ==========  ==========  ==========  ==========  =========
   Run     Before repair    Setup       Setup TNS   Hold slow   Hold fast   Overflow
           setup (ns)       (ns)        (ns)        (ns)        (ns)
   ======  ===============  ==========  ==========  ==========  ==========  =========
   R4      -9.46            -0.61       -5.4        +0.04       -0.23       0
   G5      -10.16           -0.20       -0.47       -0.08       -0.38       0
   G6      -10.90           -0.51       -1.97       -0.51       -0.52       0
   ======  ===============  ==========  ==========  ==========  ==========  =========

G5 reads 0.4 ns better setup than R4 on the larger capacitance. Its hold
misses at fast run from the aligner to the readers (``next_frame`` and
``release_drop`` into chip 6 and chip 4, -0.37 ns). The second repair
round found only four hold endpoints, and the incremental route that
followed it moved the misses back, so the stage's last reading is worse
than its repair saw. G6's worst paths are the BIST read broadcast into
the readers' address gates (gating setup, -0.51 ns) and hold from the
merge lanes' read requests into the readers (-0.52 ns), which depend on
where the tree builder put the leaf buffers, not on the port branch.

11 ECO trial E1 on R4
=====================

Trial E1 ran a new ``eco.tcl`` on R4's routed database, at four threads,
from uncommitted work. It reads the extraction with the corner scales,
loads the global route stage's guides (``read_guides``) instead of routing
every net afresh, routes the nets of the route stage's 569 antenna diodes
again, repairs design rules, setup and hold, legalizes only new and
resized cells, and routes the 824 touched nets. Its own reading of the
routed database equalled the sign-off's (setup -1.298 ns, hold -0.292 ns
at fast). The detailed route ended with no violation and the third
antenna round with none left, so reading the guides cures the congestion
of section 6. The timing did not hold up after extraction:

.. table:: ECO trial E1, func

   =======================  ==========  ==============  ===============
   Figure                   R4          E1, estimated   E1, extracted
   =======================  ==========  ==============  ===============
   setup, slow (ns)         -1.298      -0.259          -1.677
   setup TNS, slow (ns)     \-          \-              -53.2
   hold, fast (ns)          -0.292      +0.021          -0.317
   cells changed            \-          381             \-
   =======================  ==========  ==============  ===============

The repair ran with no parasitic estimate for the nets that it changed:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The hold repair put delay cells at the output of a configuration shadow
register that fans out across the east strip, and with the wire that the
estimate left out they cost 0.9 and 1.67 ns on a setup path:

.. code-block:: text

   0.90    4.10 ^ hold12402/X (sg13g2_dlygate4sd3_1)
   1.67    6.07 ^ hold12383/X (sg13g2_dlygate4sd3_1)
  -1.68   slack (VIOLATED)

The stage took 70 minutes, three antenna rounds with a detailed route each
among them. It stays out of the chain to the final database.

12 ECO trial E2 on R4
=====================

Trial E2 ran the ECO stage again on R4's routed database, at four
threads, with the repair changed after E1. Setup is repaired by sizing
and pin swaps only (``-skip_buffering``), so that no net's wire rests on
an estimate, and hold by a delay cell inserted at each failing register
input (``insert_buffer -load_pins``), chosen so that its delay at slow
leaves the input's setup slack positive, in up to four rounds. The nets
of the route stage's diodes are routed globally again as in E1.

.. table:: ECO trials on R4, func, after extraction

   =======================  ==========  ==========  ==========
   Figure                   R4          E1          E2
   =======================  ==========  ==========  ==========
   setup, slow (ns)         -1.298      -1.677      -0.615
   setup TNS, slow (ns)     \-          -53.2       -1.75
   hold, slow (ns)          -0.064      +0.049      +0.064
   hold, fast (ns)          -0.292      -0.317      -0.096
   cells changed            \-          381         423
   routing violations       0           0           0
   antenna violations       0           0           0
   =======================  ==========  ==========  ==========

E2 sized 97 cells and swapped pins on 15, and inserted 333 delay cells in
four rounds (158, 100, 57 and 18). Its antenna rounds found 27, 1 and 0
violations. The setup left is on paths that sizing alone cannot mend:
the status of chip 4 to the aligner's release (-0.62 ns) and chip 8's
read data into the row 1 merge lane (-0.40 ns), both of which the read
path change of commit e6d5adf registers. The hold left is at the readers'
address gates (``GATE`` pins, -0.10 ns), which the delay cell rule did not
cover; it now takes clock gate inputs too. ``link_pause[11]`` misses its
output hold by 0.02 ns at fast. E2 is not in the chain to the final
database yet; it is run on layout R5 next.

13 Layout R5
============

Layout R5 was built by ``make signoff`` in a clone of commit 1952dcd, at
eight threads: the read path RTL of commit e6d5adf, every stage timed at
the sign-off's RC corners, the clock stage of trial C23 with the port gate
fix (``cts.rst``, section 9), and no ECO in the chain. Synthesis to
placement ran at an earlier commit of the same inputs and was reused by
the stages' content hashes.

.. table:: Flow stages of R5

   ==============  ==========  =====================================================
   Stage           Time (s)    Result
   ==============  ==========  =====================================================
   placement       106         97 cells outside their unit region, none over 20 um
   clock tree      371         setup -0.074 ns, hold +0.039 ns, 925 hold buffers
   global route    1,954       no overflow, setup -0.434 ns, hold -0.082 ns at fast
   detailed route  2,250       no violation, antennas 30, 4, 1 and 0
   final           76          extraction, 56.44% utilization
   GDS             12
   ==============  ==========  =====================================================

The final stage now reads its extraction with the sign-off's corner
scales. In ``func`` it reads setup -0.297 ns (TNS -0.717 ns) and hold
-0.132 ns at fast, against -0.51 ns of setup on R4's nominal reading and
-1.30 ns in R4's sign-off. The worst setup paths are inside chip 12's
slice (``u_tag_queue.read_pointer`` to ``u_fifo_reader.match_frame``,
-0.30 ns) and in the aligner's timer (-0.20 ns); the row merge lanes and
the reader-to-aligner paths of R4 no longer appear. The worst hold is at
the link data inputs of chip 13 (-0.13 ns at fast).

``make estimate-error`` compared the global route stage's setup slack at
1,382 endpoints with the final stage's after extraction:

.. code-block:: text

   error, median                     -0.094 ns
   error, 90th percentile             0.084 ns
   error, 99th percentile             0.323 ns
   error, largest                     0.502 ns
   endpoints failing after extraction      6, 3 of them estimated better

The estimate is slightly pessimistic on most endpoints and too hopeful on
the long wires of the aligner's timer and the merge lanes. The global
route stage now repairs setup to 0.10 ns, the 90th percentile (commit
7f139bf); it was 0.02 ns.

14 ECO trial E3 on R5
=====================

Trial E3 ran the extraction, the ECO stage and the final stage of commit
034d61f on R5's routed database, at six threads (``eco.tcl`` took 1,365
s). It sized cells and swapped pins for setup, inserted 225 delay cells
at failing register and clock gate inputs in four rounds (141, 55, 25
and 4), and routed the 375 nets of the 228 new, resized or moved cells
again. The antenna rounds found 14, 2 and 0 violations, and the detailed
route ended with none.

.. table:: ECO trial E3, func, final stage after extraction

   =======================  ==========  ==========
   Figure                   R5          E3
   =======================  ==========  ==========
   setup, slow (ns)         -0.297      -0.229
   setup TNS, slow (ns)     -0.717      -0.507
   hold, slow (ns)          +0.006      +0.081
   hold, fast (ns)          -0.132      -0.041
   cell area (um2)          1,195,730   1,198,041
   =======================  ==========  ==========

The setup left is the decode of chip 13's tag queue read pointer into
its reader's ``match_frame``, twenty levels of x1 cells in one cycle,
which sizing alone does not mend:

.. code-block:: text

   0.70    3.42 ^ g_chip[13].u_tag_queue.read_pointer[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.68    4.10 ^ _44725_/X (sg13g2_xor2_1)
   ...
   0.31   10.94 ^ _46345_/Y (sg13g2_nor2b_1)
  -0.23   slack (VIOLATED)

The hold left is at the link data inputs of chip 10 (-0.04 ns at fast).

15 ECO trial E4 on R5
=====================

Trial E4 ran the ECO and final stages of commit a420c83 on R5's routed
database, at eight threads (``eco.tcl`` took 947 s). It differs from E3
only in that the drivers of the slew and capacitance misses that
``report_check_types`` lists are sized up after the hold rounds. One
driver was sized in the first round and none was left for the second.
The detailed route ended with no violation and the antenna rounds with
none left.

.. table:: ECO trials on R5, func, final stage after extraction

   =======================  ==========  ==========  ==========
   Figure                   R5          E3          E4
   =======================  ==========  ==========  ==========
   setup, slow (ns)         -0.297      -0.229      -0.191
   setup TNS, slow (ns)     -0.717      -0.507      -0.286
   hold, slow (ns)          +0.006      +0.081      +0.081
   hold, fast (ns)          -0.132      -0.041      -0.042
   =======================  ==========  ==========  ==========

16 Layout R6, stopped
=====================

Layout R6 was started from commit 8a2780c in a clone, at eight threads,
with the clock stage of trial C25 and the ECO stage in the chain. Its
clock stage read setup +0.068 ns, as C25 did. The global route stage then
stopped in its first repair round:

.. code-block:: text

   [ERROR ODB-0269] Unable to open $report_dir/10_grt_congestion.rpt to write markers

The stage passed the global route command to ``tee`` in braces, so the
router kept the report path unsubstituted and could not write its
congestion markers when the incremental route met congestion. Commit
c8615a3 passes the command as a list. R6 was not started again in this
session; E4 on R5's database stands in for its ECO stage.

17 ECO trials E5 to E7 on R5
============================

Trials E5, E6 and E7 ran the ECO and final stages on R5's routed
database (the same database, extraction and guides as E4), at eight
threads. E6 ran the stage of commit b44a76d, E5 a first version of it,
and E7 that of commit 213409c. E7's first round wrote its database under
an empty name, because the catch around ``check_placement`` overwrote
the variable that held it (fixed in 213409c), and its second round was
started by hand from that database. Each was read by ``signoff run --only
slack,electrical`` with its own ``--out`` (E5 and E6 with ``clocks`` too,
which passed on both).

E4 left the scan modes' hold untouched, because the stage timed only the
functional constraints, in which the paths between a chip's link and
core sub-trees are asynchronous. In ``capture`` and ``shift`` they run
between shift clocks of one group, and the group's skew (section 11 of
``cts.rst``) made them miss:

.. code-block:: text

   1.9408 ^ g_chip[2].u_link_lane.write_pointer_gray[6]$_DFF_PN0_/CLK
   2.5868 ^ g_chip[2].u_fifo_reader.u_write_pointer_sync.g_bit[6].u_stage1/CLK
  -0.3844   slack (VIOLATED)

- E5 times every mode at the slow, typical and fast corners, each in an
  OpenROAD session of its own (``flow/eco_mode.tcl``, twelve side by
  side), and puts a delay cell at each endpoint under a hold margin of
  0.10 ns, where the setup slack of every mode allows it. Setup sizing
  works to a margin of 0.3 ns, since E4's session read +0.012 ns on a
  path that the extraction then read at -0.191 ns.
- E6 reads the modes after the setup sizing and again after a first
  hold pass, reads the parasitics before the SDC (whose port delays take
  the register nearest the mean clock arrival as reference), and places
  each delay cell at its pin. E5 had placed the cells at their
  instance's origin, which for an SRAM lies up to 600 um from its data
  pins, and 105 SRAM input pins broke the slew limit.
- E7 runs the stage twice: the second round starts from the first
  round's extraction and guides, so that it reads what the first round's
  routing changed. The slew and capacitance sizing now comes ahead of
  the hold passes.

On E6 the first round's detailed route took a detour with nets that it
did not have to touch. The net from a stream port register to its output
buffer, 26 um apart, went out 150 um west on Metal5:

.. code-block:: text

   net3715 total capacitance  E5 0.016 pF   E6 0.096 pF
   0.736  2.656 ^ g_row[1].u_packer.axis_tdata[3]$_DFF_PN0_/Q
  -0.277  slack (VIOLATED)   axis1_tdata[3], func, slow

The same rerouting went the other way on the aligner's ``next_frame[8]``
broadcast. A delay cell at chip 7's load touched the net, the detailed
route rebuilt it at 0.170 pF in place of 0.407 pF, and chip 6's branch
went from 0.342 to 0.059 ns. Its ``capture`` hold, +0.109 ns on R5 and
over the margin in both of E6's mode readings, came out at -0.266 ns at
fast. A session of the same order on E6's final database read the
sign-off's -0.0973 and -0.2660 ns exactly, so the mode sessions read as
the sign-off does, and what they cannot see is the stage's own routing.

.. table:: ECO trials on R5, sign-off reading (slack and electrical)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          E4          E5          E6          E7
   ==============================  ==========  ==========  ==========  ==========
   setup, func, slow (ns)          -0.191      -0.075      -0.060      met
   output setup, func, slow (ns)   met         met         -0.277      -0.048
   hold, func, fast (ns)           -0.057      met         met         met
   hold, capture/shift (ns)        -0.459      -0.248      -0.266      met
   slew and capacitance            met         105 pins    met         met
   delay cells                     225         1,416       1,555       1,675
   standard cell area (um2)        1,198,043   1,212,199   1,212,874   1,214,244
   ==============================  ==========  ==========  ==========  ==========

The remaining setup miss of E5 and E6 is the aligner's 16-bit timer
increment (``timer_count[2]`` to ``timer_count[15]``, twenty levels of
x1 cells), which the resizer left at ``RSZ-0062``. E7's second round
started from the sign-off's reading of the first (setup -0.277 ns, hold
-0.266 ns at fast), resized 41 cells, added 120 delay cells, changed 158
cells and routed 327 nets again (20 minutes, against 17 for the first
round). Its least hold slack over every mode and corner is +0.097 ns.
Six stream outputs of row 1 and row 0 miss setup by up to 0.048 ns, on
paths like this one:

.. code-block:: text

   0.7751   1.0171 ^ g_row[1].u_row_root.u_clock_mux.u_cell_port/X (sg13g2_mux2_2)  190 fF
   0.6371   2.5318 ^ g_row[1].u_packer.axis_tdata[30]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)  120 fF
   2.8246   data arrival time, 2.7770 required
  -0.0476   slack (VIOLATED)

The copy of the row multiplexer drives 190 fF of branch wire itself, and
the port register drives 120 fF to its output buffer and the next scan
flip-flop. Neither is changed by the ECO stage, whose repair sizes data
path cells only. E7 had no clock, LVS, DRC or gate-level run; the stage
of E7 is that of commit 213409c.

18 Layout R7
============

Layout R7 was built by ``make signoff`` in a clone, from an empty build
folder, at eight threads. The stages up to the global route ran at
commit b44a76d. The detailed route was then stopped and started again at
commit 213409c, whose two-round ECO stage needed a new make run, and the
ECO stage once more at commit a714d36, after the sign-off's netlist
reading had stopped on the first ECO's cell names (``11_eco1_hold_0``,
an identifier that starts with a digit). The content of every stage's
inputs up to the route is the same at the three commits, so those stages
were not run again, and R7 is the layout of commit a714d36. Its RTL is
that of commit 8a2780c, with the scan groups of d4fc830.

.. table:: Stage times of R7 (s, eight threads)

   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   Synthesis  Floorplan    PDN   GPL   Plac  CTS    GRT    Route  ECO    Final
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   71         49           41    80    95    427    1,701  1,736  2,557  117
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====

The global route stage ended at -1.352 ns, against -0.434 ns on R5. Its
worst path runs in the flow's session, which leaves scan free, from the
link clock root's ``u_link_control.open`` in group 3 to the lanes'
``link_pause`` registers in group 0, ten nanoseconds after it at the
staggered shift clock edges. The regrouping of commit d4fc830 put the
link clock root in group 3, and its sub-tree takes five delay cells of
the shift clock balance (3.2 ns), since it is small:

.. code-block:: text

   0.60   33.16 ^ clkbalance_33/X (sg13g2_dlygate4sd3_1)   (five such, 3.14 ns)
   0.24   35.94 ^ u_link_common_root.u_clock_mux.u_cell/X (sg13g2_mux2_2)
   2.17   42.05 v _33016_/Y (sg13g2_nand3_1)
  -1.352  slack, g_chip[1].u_link_lane.link_pause$_DFF_PN1_/D (clk_shift3 to clk_shift0)

The ECO stage's two rounds read as follows (slow setup, fast hold, in
the stage's ``func`` session).

.. table:: ECO stage of R7

   ======================  ===========  ===========
   Figure                  Round 1      Round 2
   ======================  ===========  ===========
   routed setup (ns)       -0.849       -0.754
   routed hold (ns)        -0.348       +0.016
   cells sized (setup)     29           259
   cells sized (slew)      5            0
   delay cells             1,788        155
   cells changed           1,821        359
   nets routed again       2,862        611
   repaired setup (ns)     -0.491       -0.441
   routing violations      0            0
   ======================  ===========  ===========

The final stage read -0.262 ns at the ``axis0_tdata[37]`` output and
-0.052 ns inside chip 7's reader, with hold +0.098 ns at fast. The
sign-off's reading is in ``signoff.rst``, section 16.

19 Layout R8
============

Layout R8 was built by ``make signoff`` in a clone, from an empty build
folder, at eight threads. It carries the RTL of commit 6ce05f6 (the tag
queue's ``head_valid`` and the aligner's timer carry, ``runs/bench.rst``,
section 12), the east port branch driver of trial C27 (commit 5b08101),
the chain cut of commit 608bfd4 and the ECO's slew margin of commit
64d4a67.

The first attempt, at commit cae90d2, stopped in the global route
stage. Setup repair had reached +0.055 ns at slow, and the hold repair
(627 endpoints, worst -1.053 ns at fast at ``u_mbist.bist_address[3]``'s
scan input) stopped in its first pass on ``GRT-0232``, the overflow of
the resizer's own incremental route. R7's hold repair at this point had
put in 677 buffers with no overflow. Commit 049465a lets the repairs'
incremental routes pass through overflow (``global_route
-start_incremental -allow_congestion``), while the route that ends each
repair still allows none. The stages up to the clock tree were carried
over by their hashes, and the global route stage ran again:

.. table:: Global route stage of R8 against R7

   ====================================  ===========  ===========
   Figure                                R7           R8
   ====================================  ===========  ===========
   global route, setup at slow (ns)      -8.288       -8.483
   after first repair, setup (ns)        -2.087       -1.758
   hold buffers, first repair            677          417
   end of stage, setup at slow (ns)      -1.352       +0.107
   end of stage, hold at fast (ns)       -0.049       -0.518
   overflow after each repair            0            0
   ====================================  ===========  ===========

The end of stage's hold misses at fast (-0.52 ns) lie on the scan
order through the BIST stop synchronizer (``u_mbist.u_stopped_sync``,
from one bit's stage to the next), in the ``clk_core`` and
``clk_shift0`` groups. The second repair had read +0.031 ns just
before, so they arose in the steps after it (antenna repair, fill and
the stage's last estimate); which step was not traced. The ECO stage repairs hold in each mode's own
constraints.

The detailed route ended with no routing or antenna violation (three
antenna rounds: 25, 3 and 0). The stage times of the second attempt
follow; the stages up to the clock tree are those of the first.

.. table:: Stage times of R8 (s, eight threads)

   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   Synthesis  Floorplan    PDN   GPL   Plac  CTS    GRT    Route  ECO    Final
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   71         41           47    91    113   448    1,215  1,759  1,853  92
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====

The ECO stage's two rounds read as follows (slow setup, fast hold, in
the stage's ``func`` session; delay cells over both hold passes of all
twelve mode and corner sessions).

.. table:: ECO stage of R8

   ======================  ===========  ===========
   Figure                  Round 1      Round 2
   ======================  ===========  ===========
   routed setup (ns)       +0.236       +0.318
   routed hold (ns)        -0.452       +0.080
   drivers sized (slew)    4            0
   delay cells             1,519        81
   cells changed           1,524        81
   nets routed again       2,325        142
   repaired setup (ns)     +0.318       +0.318
   repaired hold (ns)      +0.100       +0.100
   routing violations      0            0
   ======================  ===========  ===========

In round 1 one driver whose slew lay within 5% of the limit had no
larger size; round 2 found none. The final stage read +0.298 ns of
setup at slow and +0.098 ns of hold at fast in ``func``, with no
negative slack, against R7's -0.262 ns at the stream outputs. The
sign-off's reading is in ``signoff.rst``, section 18.

20 Layout R9, the clean run of R8's flow
========================================

Layout R9 was built by ``make signoff`` in a fresh clone of commit
cdf029f, from an empty build folder, at eight threads. The flow and its
inputs are those of R8 (commit 7f0cba5), since the commits between them
change only ``signoff/pending``, the Makefile's sign-off runs and
documents. The flow ran once from synthesis to GDS without a stop. Its
sign-off part was then started again at a later commit (``signoff.rst``,
section 21), and the flow's stages were carried over by their hashes.

.. table:: Stage times of R9 (s, eight threads)

   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   Synthesis  Floorplan    PDN   GPL   Plac  CTS    GRT    Route  ECO    Final
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====
   63         38           35    60    101   398    1,255  1,623  1,863  147
   =========  ===========  ====  ====  ====  =====  =====  =====  =====  =====

R9 repeats R8. Its final DEF and its slow SPEF equal R8's but for the
date lines, and its netlist and clock tree database are the same files.
The GDS and the databases after the global route differ in their bytes,
which the date stamps inside them explain for the GDS. The databases
were not compared object by object.

21 Antenna trial A1 on R9
=========================

The stricter copy of the kit's antenna deck flags six gates of R8 over
the ratio of 200 (``signoff.rst``, introduction). Five are cell inputs,
three of which ``check_antennas`` reads at 199.4 to 199.7 on R9, since
it leaves out the Metal1 inside the cells. The sixth is a gate inside chip 12's SRAM,
whose own metal on the pin ``A_ADDR[7]`` the check does not count. The
route and ECO stages now run their antenna rounds under a limit of 170
and with a run-time copy of the SRAM's LEF whose gate areas are reduced
by the pins' own metal (commit cb1ff8e).

Trial A1 ran ``flow/route.tcl`` as in commit cb1ff8e, with the limit
of 170 still set in the script itself, on a copy of R9's
``10_grt.odb`` at four threads, with ``FLOW_BUILD_DIR`` set to the
trial's folder, then ``flow/final.tcl`` and the GDS recipe of
``flow/flow.mk``. The ECO stage was not run, so the final stage read the
route stage's database in place of ``11_eco.odb``. The GDS recipe first
stopped on the SRAM's LEF copy, which the stage had left beside the DEF
(``Duplicate MACRO name``). Commit b2313e5 deletes the copy once it is
read, and the recipe was run again on the same database.

.. code-block:: text

   antenna violations under 170, round 1: 124
   antenna violations under 170, round 2: 13
   antenna violations under 170, round 3: 1
   routing DRC violations: 0
   antenna violations: 0
   antenna violations under 170: 0

The rounds inserted 181, 24 and 2 diodes, which brought the route
stage's diodes to 733 against R9's 562. Among the 124 nets of the first
round were the SRAM inputs ``A_ADDR[7]`` of chip 12, ``A_ADDR[1]`` of
chip 14 and ``A_DIN[29]`` of chip 7.

.. table:: Route stage of R9 and of trial A1

   ====================================  ================  ================
   Figure                                R9                A1
   ====================================  ================  ================
   threads                               8                 4
   stage time (s)                        1,623             4,087
   antenna rounds, violations            25, 3, 0          124, 13, 1
   diodes after the stage                562               733
   routing DRC violations                0                 0
   ``check_antennas``, kit's reading     0                 0
   gates over 200, stricter deck         not run           0
   ====================================  ================  ================

The stricter deck of ``signoff.rst`` ran on A1's GDS in 1,935 s on one
thread and reported no item in any rule. On R8's final GDS, after the
ECO stage, it had reported six gates.

The final stage read +0.236 ns of setup at slow and -0.428 ns of hold at
fast in ``func``, which the ECO stage would repair, as it did from
-0.452 ns on R8 (section 19). Whether the ECO stage's own antenna rounds
keep every gate under the stricter reading was not tried. On R9 the
gates ``hold12244`` and ``fanout5910`` lay under 170 after the route
stage and reached their ratios only after the ECO stage had routed their
nets again.

22 Layout R11, the designed clock distribution
==============================================

Layout R11 carries the clock distribution of ``doc/spec.rst`` sections
9.3 to 9.5 as the clock stage of commit 74af7b3 built it (trial C35,
``cts.rst`` section 15). It was built by ``make signoff`` in a fresh
clone of that commit at eight threads. The stages up to placement were
carried over from R9 by their hashes, since none of their inputs had
changed, and the flow ran from the clock stage to GDS without a stop.
The sign-off part was stopped once the setup miss below was known, and
``signoff run --only timing`` and ``make signoff-scripts`` were run on
R11 from a clone of commit 905b461, whose flow inputs are those of
74af7b3.

.. table:: Stage times of R11 (s, eight threads)

   =====  =====  =====  =====  =====  ===
   CTS    GRT    Route  ECO    Final  GDS
   =====  =====  =====  =====  =====  ===
   928    1,161  2,721  2,432  117    15
   =====  =====  =====  =====  =====  ===

Global routing had no overflow. Detailed routing ended with no DRC
violation and no antenna violation after three antenna rounds (32, 5
and 2 nets). The worst setup slack at slow was -0.565 ns at global
route, -0.694 ns on the routed database before the ECO stage and
+0.224 ns by the ECO stage's own reading after its second round, but
the final stage and the sign-off read -0.468 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.46846 ns (at least 0), u_core_shadow.data_out[31]$_DFF_PN1_/Q
        to u_aligner.u_descriptor_gate.u_cell_copy3/GATE; 2 of 23379 endpoints miss, by 0.9255 ns in all
   fail slew/func/slow_1p08V_125C: 5 pins over; worst _56681_/D 3.112 ns (at most 2.507)

Both misses lie on one path. A shadow register of the core common
sub-tree's south root drives, through a ``nand4_1`` whose output wire
runs round the SRAM rows from channel S to channel N, the enable of the
aligner's descriptor gate copy beside the north merge lane. That copy's
clock pin was moved up to the root buffer of the north copy of the core
common multiplexer, 1.52 ns after the pin, so its gating check closes
early, and the ECO stage, which only resizes cells, left the slew of the
long wire over the limit. The same path was the worst at global route.
Hold is met in every mode and corner, and hold buffers take 1.78% of
the cell area (1,321 cells) against 2.78% on R9.

The clock figures of R11 are in ``cts.rst`` section 16. R11 does not
replace release 1.1.

23 Layout R12, trial C37 routed
===============================

Layout R12 is the clock stage of trial C37 (commit 2b8f66d) routed to
GDS at four threads in a clone of that commit. Its flow took the C37
stage database and ran ``make gds -o cts``, so it carries the route and
ECO stages' antenna repair to the stricter reading (section 21) as well.
It was not given to ``make signoff``.

.. table:: Stage times of R12 (s, four threads)

   =====  =====  =====  =====  ===
   GRT    Route  ECO    Final  GDS
   =====  =====  =====  =====  ===
   1,310  3,430  3,169  100    14
   =====  =====  =====  =====  ===

Global routing had no overflow and read +0.121 ns of setup at slow.
Detailed routing ended with no DRC violation, no antenna violation in the
kit's reading and none over 170 in the stricter one. The final stage read
+0.260 ns of setup at slow and +0.101 ns of hold at fast in ``func``,
against +0.298 and +0.098 ns on R8, so its setup margin is 0.038 ns
smaller than R8's. Its worst ``clk_core`` path is the same gating check
that fails R11, from ``u_core_shadow.data_out[23]`` to the aligner's
descriptor gate copy in channel N, at +0.26 ns. The clock figures are in ``cts.rst`` section 16: core insertion
2.791 ns, shift skew 0.724, 0.706, 0.455 and 0.627 ns at slow. The
stricter antenna deck was not run on R12's GDS.
