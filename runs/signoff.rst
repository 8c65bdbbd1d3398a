.. --------------------------------------------------------------------
.. signoff.rst
.. Sign-off runs on the routed layouts R2 to R5
.. --------------------------------------------------------------------

==================================
Sign-off runs on layouts R2 to R5
==================================

1 The whole run on layout R4
============================

``make signoff THREADS=8`` was run in a fresh clone of commit 4333502 with
an empty build folder (``runs/route.rst``, section 8). It rebuilt the flow
from synthesis to GDS in 86 minutes, wrote the chain description, and
started ``signoff run signoff/jerboa_fa.toml -j 8 --record`` at about
03:14, which ended after 3,850 s with the verdict below. The figures it
recorded are in ``runs/signoff.csv``. The power and IR checks on the shift
workload (``-D workload=shift_random -D power_mode=shift``) then passed:
47.54 mW at typical in ``shift``, and 0.32% drop on VDD and 0.29% on VSS,
against 1.6%. The own scripts came last (section 5). ``make signoff``
ended after 10,660 s with ``make signoff failed: signoff-scripts``, the
clock tree script being the one that failed.

.. code-block:: text

   SIGNOFF OPEN jerboa_fa-workload (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Flow stages of R4

   ==============  ==========  ================================================
   Stage           Time (s)    Result
   ==============  ==========  ================================================
   synthesis       81
   floorplan       112         SRAMs, pins, scan twins and grid
   placement       197         109 cells outside their unit region
   clock tree      460         stage C18 of ``cts.rst``, setup +0.075 ns
   global route    1,498       no overflow, setup -0.61 ns, hold -0.23 ns
   detailed route  2,723       no violation, antennas 32, 6, 2 and 0
   final           99          metal fill, extraction, 55.85% utilization
   GDS             14
   ==============  ==========  ================================================

2 Checks on R4
==============

The checks are listed in the order in which they ended, with the run's
own times. ``drc`` ran the kit's main rules (590 KLayout rules) and not
its extra rules, which the configuration leaves out as a release of over
10,000 cells does (``decks.extra_rules = false``; the run notes it), and
not the density rules. The extra rules on R3 are in section 4.

.. table:: Checks on R4

   ============  ======================================================  ==========
   Check         Result                                                  Time (s)
   ============  ======================================================  ==========
   lock          PASS, 2 of 2                                            0
   design        PASS, 14 of 14                                          1
   size          PASS, 2 of 2                                            9
   structure     PASS, 7 of 7                                            32
   lvs           PASS, 10 of 10                                          1,497
   equiv         PASS, 6 of 6                                            1,704
   antenna       PASS, 1 of 1                                            1,743
   bench         PASS, 18 of 18                                          2,657
   placement     PASS, 3 of 3                                            2,699
   drc           PASS, 3 of 3, main rules                                2,902
   crossings     PASS, 17 of 17                                          2,937
   coverage      PASS, 3 of 3                                            3,086
   rtl           PASS, 7 of 7                                            3,202
   gatesim       PASS, 24 of 24, ``bist`` included                       3,333
   grid          PASS, 7 of 7                                            3,338
   macros        PASS, 7 of 7                                            3,344
   parasitics    PASS, 3 of 3                                            3,385
   electrical    OPEN, 21 of 37                                          3,386
   slack         OPEN, 66 of 84                                          3,396
   corners       PASS, 18 of 18                                          3,397
   power         PASS, 5 of 5, 57.89 mW on ``test=workload``             3,409
   mutants       OPEN, 1 of 2: all modules 25 of 30                      3,611
   ir            PASS, 2 of 2, 0.40% on VDD                              3,689
   routing       PASS, 6 of 6                                            3,834
   clocks        OPEN, 38 of 44                                          3,848
   exceptions    PASS, 3 of 3                                            3,848
   constrained   PASS, 33 of 33                                          3,849
   sdc           PASS, 41 of 41                                          3,850
   goals         PASS, 2,615 pixels per 1,000 cycles                     0
   ============  ======================================================  ==========

3 Failures and causes on R4
===========================

Every failure is on ``signoff/pending``. The worst slack of each mode is
below, in ns, from the run's ``timing/MODE/CORNER/sta.tsv``; ``bist``
gives the figures of ``func`` and ``shift`` those of ``capture``.

.. table:: Worst slack on R4

   ========  ======  ======  ======  ===============================================================
   Mode      Corner  Setup   Hold    Worst path
   ========  ======  ======  ======  ===============================================================
   func      slow    -1.30   -0.06   row 1 merge lane ``data_stage[5]`` to ``beat_data[15]``, 75 endpoints
   func      typ     +0.89   -0.22   hold into the aligner's ``release_enable[7]``
   func      fast    +1.51   -0.29   hold from ``u_core_shadow`` into ``release_enable[1]``, 105 endpoints
   capture   slow    +0.14   -0.25   hold from ``reg_wdata[12]`` to ``u_regs.timeout[12]``
   capture   fast    +5.20   -0.29   as ``func`` at fast
   ========  ======  ======  ======  ===============================================================

The worst setup path at slow, from the run's
``timing/func/slow_1p08V_125C/setup.rpt`` (fanout, cap in fF, slew,
delay and time in ns; clock paths left out):

.. code-block:: text

     3  100.3503    0.6369    0.7883    2.8405 ^ g_row[1].u_merge_lane.data_stage[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4  154.6786    0.9722    0.9724    3.8130 ^ fanout7697/X (sg13g2_buf_1)
     3  111.1249    0.7280    1.0423    4.8552 v _43687_/Y (sg13g2_inv_1)
     8   69.7989    0.3667    0.5628    5.4180 v fanout7224/X (sg13g2_buf_1)
     5   26.3341    0.1476    0.3341    5.7522 v fanout7223/X (sg13g2_buf_1)
     8   39.4369    0.2105    0.3025    6.0546 v fanout7222/X (sg13g2_buf_1)
     1  140.1776    1.7952    1.4656    7.5202 ^ _44100_/Y (sg13g2_a21oi_1)
     1   29.0160    0.6208    0.8337    8.3539 v _44101_/Y (sg13g2_o21ai_1)
     1    3.6612    0.1727    0.1883    8.5421 ^ _44107_/Y (sg13g2_nand3_1)
     1    3.6135    0.0874    0.1202    8.6623 v _44108_/Y (sg13g2_nand2_1)
     1  212.7018    2.6852    2.0567   10.7190 ^ _44109_/Y (sg13g2_nor2_1)
                    2.6883    0.0800   10.7990 ^ g_row[1].u_merge_lane.beat_data[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                             -0.7538    9.5012   library setup time
                                       -1.2978   slack (VIOLATED)

The stream outputs miss by 0.16 ns at slow on 33 of 216 ports, and
``link_pause[11]`` misses output hold by 0.02 ns at fast. The final stage
of the flow read -0.51 ns of setup on the same layout, with the nominal
extraction; the run's slow corner takes the extraction's capacitance
times 1.12, as it notes. The worst path runs through ``buf_1`` fanout
buffers and ends on a ``nor2_1`` that drives 213 fF in 2.06 ns. The
capture and shift setup of R3 (-3.44 ns from group 0 readers to the
aligner in group 1) is gone, and so is their hold from ``scan_in``.

The hold misses at fast end in the aligner's ``release_enable``
registers, whose clock arrives 4.30 ns after the edge at slow (section 5):
the clock stage moved their leaf buffers beside them, and the buffer
above, ``clksplit_0`` (``buf_8``), drives 0.80 pF to those leaf buffers.

The clocks check found clock pin slew over 150 ps at typical on 3 of
10,652 pins (80 on R3), worst 448 ps at ``u_test_clocks.test_reset_n[0]``,
which hangs on a long-wire buffer of the group 0 shift clock that the
clock stage's load rule does not cover. In ``capture`` and ``shift`` 3 of
150 port registers of ``clk_shift2`` lie up to 1.33 ns from the mean
(``u_regs.reg_rdata[9]``) against 1.2 ns.

The electrical check found slew over the limit on 27 pins at slow (570 on
R3; worst 3.08 ns against 2.51 ns), capacitance over the limit on 21 pins
at slow (248 on R3; worst 478.5 fF on a reader flip-flop output against
300 fF), and no fanout over 8 (up to 33 on R3).

4 The extra DRC rules on R3
===========================

``signoff run signoff/jerboa_fa.toml -j 4 --only drc`` was started on R3
(in the clean clone of 99b686c) at about 00:03 to learn how long the
kit's extra rules take. Parts ``extra1``, ``extra2``, ``extra3`` and
``extra5`` ended in 20 to 40 minutes and the parts of the main rules by
about 01:00, each with no item in its marker file. ``extra0`` ended after
4 hours 19 minutes, also with no item, and ``extra4`` was still running
after four and a half hours when this record was written, so that run
has no verdict.
``make signoff-drc-extra`` runs the extra rules on the current layout with
``signoff/jerboa_fa_drc_extra.toml``; it has not been run on R4.

5 The project's own scripts on R4
=================================

``make signoff-scripts`` was run in the working tree on the final
database, netlist, SPEF and GDS of R4, with the chain description that the
run wrote, while the run's sign-off was going on. ``make signoff`` ran the
same scripts at its end, with the same figures and verdicts.

.. table:: Own scripts on R4

   ========================  ===============================================  ========
   Script                    Figure                                           Verdict
   ========================  ===============================================  ========
   ``check-clock-tree``      core insertion 4.30 ns at slow (mean 2.65 ns),    FAIL
                             2.51 ns at fast; group skew at slow 0.74,
                             1.74, 1.62 and 0.88 ns, at fast 0.49, 1.22,
                             1.13 and 0.48 ns
   ``check-hold-buffers``    2.09% of cell area (1,486 cells), 0.97% at SRAM   PASS
                             inputs
   ``check-utilization``     52.09% at the start, 55.85% final                 PASS
   ``check-pause-latency``   57.5 ns at slow against 95.5 ns                   PASS
   ``check-no-topmetal2``    no TopMetal2 shape, TM2.bR has nothing to judge   PASS
   ``check-clock-slew``      no SDC sets a clock path limit                    PASS
   ``check-four-state-sim``  983 samples of 24 control outputs, none unknown   PASS
   ``check-scan-shift-sim``  all sixteen chains shift their length             PASS
   ========================  ===============================================  ========

The east port registers have a mean insertion of 1.96 ns at slow, 0.70 ns
ahead of the core mean, against the plan's 2.0 ns. The SRAM clock pins
lead the registers that drive them by 0.52 ns (``B_CLK``) and 0.63 ns
(``A_CLK``) on average. The shift groups' means at slow are 4.41, 5.07,
4.43 and 4.91 ns after their edges, where the clock stage had brought
them to 5.26 ns on placement estimates.


6 The whole run on layout R3
============================

``make signoff THREADS=8`` was run in a fresh clone of commit 99b686c with
an empty build folder. It rebuilt the flow from synthesis to GDS in 61
minutes, wrote the chain description, and started ``signoff run
signoff/jerboa_fa.toml -j 8 --record`` at about 20:46 on the layout that
this record calls R3. The stage times are listed below.

.. table:: Flow stages of R3

   ==============  ==========  ================================================
   Stage           Time (s)    Result
   ==============  ==========  ================================================
   synthesis       64
   floorplan       96          SRAMs, pins, scan twins and grid
   placement       133         110 cells outside their unit region
   clock tree      277         stage C16 of ``cts.rst``, setup -0.004 ns
   global route    871         no overflow, setup -1.05 ns, hold -0.72 ns
   detailed route  2,081       no violation, antennas 33, 4 and 0 in three rounds
   final           124         metal fill, extraction, 55.51% utilization
   GDS             18
   ==============  ==========  ================================================

7 Checks on R3
==============

The checks reported by the run before this record was written are listed
below, in the order in which they ended, with the run's own times. The
``drc`` check had not ended, so the verdict, ``runs/signoff.csv``, the
shift workload's power and IR, and the own scripts of ``make signoff`` are
not part of this record. Of the kit deck's nine parts that the ``drc`` check runs, seven had
finished with no violation (``front``, ``back``, ``wells``, ``extra1``,
``extra2``, ``extra3`` and ``extra5``), and ``extra0`` and ``extra4`` were
still running after 104 and 90 minutes. The own scripts were run apart on
the same layout (section 10).

.. table:: Checks on R3

   ============  ======================================================  ==========
   Check         Result                                                  Time (s)
   ============  ======================================================  ==========
   lock          PASS, 2 of 2                                            0
   design        PASS, 14 of 14                                          1
   size          PASS, 2 of 2                                            12
   structure     PASS, 7 of 7                                            37
   placement     PASS, 3 of 3                                            2,009
   equiv         PASS, 6 of 6                                            3,293
   antenna       PASS, 1 of 1                                            3,381
   bench         PASS, 18 of 18                                          3,470
   crossings     FAIL, 17 of 18: the pending row has nothing to hold     3,905
   lvs           PASS, 10 of 10                                          3,957
   power         PASS, 5 of 5                                            4,005
   coverage      PASS, 3 of 3                                            4,237
   gatesim       PASS, 24 of 24, ``bist`` included                       4,256
   rtl           PASS, 6 of 6                                            4,310
   grid          PASS, 7 of 7                                            4,346
   parasitics    PASS, 3 of 3                                            4,390
   electrical    OPEN, 13 of 37                                          4,392
   slack         OPEN, 60 of 84                                          4,402
   corners       PASS, 18 of 18                                          4,405
   macros        PASS, 7 of 7                                            4,493
   ir            PASS, 2 of 2                                            4,567
   routing       PASS, 6 of 6                                            4,844
   clocks        OPEN, 40 of 44: clock pin slew at typical                5,056
   exceptions    PASS, 3 of 3                                            5,056
   constrained   PASS, 33 of 33                                          5,056
   sdc           PASS, 41 of 41                                          5,058
   mutants       OPEN, 1 of 2: all modules 25 of 30                      5,096
   ============  ======================================================  ==========


8 Failures and causes on R3
===========================

The crossing check found nothing left to fail under its pending row:

.. code-block:: text

   fail pending/*: nothing fails under the pending row jerboa_fa:crossings: remove the row

The reset synchronizers' first stages no longer feed a lockup latch, since
the chains keep each synchronizer's two stages together. The row has been
taken out of ``signoff/pending`` since the run, but for this run it turns
the verdict from OPEN into FAIL.

The worst slack of each mode is listed below, in ns, from the run's
``timing/MODE/CORNER/sta.tsv``. ``bist`` gives the figures of ``func``
and ``shift`` those of ``capture``.

.. table:: Worst slack on R3

   ========  ======  ======  ======  ===============================================================
   Mode      Corner  Setup   Hold    Worst path
   ========  ======  ======  ======  ===============================================================
   func      slow    -2.71   -0.25   chip 3 reader ``status[0]`` to the aligner, 186 endpoints
   func      typ     -1.83   -0.36   ``scan_lockup_8_0`` (``clk_reg``) to ``u_link_shadow`` scan data
   func      fast    -1.61   -0.40   hold from the merge lanes to the chip 5 reader, 179 endpoints
   capture   slow    -3.44   -0.57   chip 1 reader ``status[0]`` (group 0) to the aligner (group 1)
   capture   fast    +4.29   -0.59   hold from ``scan_in[8]`` to a register block scan data pin
   ========  ======  ======  ======  ===============================================================

The stream outputs miss by 0.09 ns at slow on 7 of 216 ports, against
0.95 ns on R2, and the BIST select broadcast no longer fails. The reader
to aligner paths cross the core and carry two delay cells of hold repair
(0.82 and 0.70 ns at slow), which the global route stage inserts with
setup misses allowed. The lockup hop crosses from ``clk_reg`` to
``clk_link`` and was timed as a synchronous path. The functional
constraints now bound it like the scan ports (commit e4549bd), which gave
38.66 ns of slack on R3 in a session of its own. Hold misses at fast come
from the merge lanes, whose row sub-trees take ``clk_core`` early, to the
readers, and from the ports in ``capture``.

The clocks check found clock pin slew over 150 ps at typical on 80 of
10,652 pins, worst 931 ps at the group 1 scan enable stage
(``u_test_clocks.scan_enable[1]``). The cause was traced after the run
to tree buffers across the SRAM rows from their loads (``runs/route.rst``,
section 7). The
port path items pass, and the check notes that the 1,477 registers of the
rows and the test clock logic, listed under ``[[timing.offset]]``, are not
held to the mean arrival.

The electrical check found slew over the Liberty limit on 570 pins at
slow (worst 5.79 ns at ``u_regs.reg_rdata[1]``, against 2.51 ns),
capacitance over the limit on 248 pins (1,253 fF at a repair buffer
against 600 fF), and fanout over 8 on repair buffers of data nets (33 at
``wire4206``). The flow's repair left these nets. After the run this was
traced to the platform's layer RC, which puts Metal5 at half the
extraction's capacitance, and to repair not reading the Liberty fanout
limit (``runs/route.rst``, section 7).


9 ECO on R3
===========

The ECO stage was run on R3 apart from ``make signoff``, as described in
``runs/route.rst``, section 6. No ECO has entered the final database that
the run checked.

10 The project's own scripts on R3
==================================

``make signoff-scripts`` was run in the working tree on the final
database, netlist, SPEF and GDS of R3, with the chain description that the
run wrote. Its results are below.

.. table:: Own scripts on R3

   ========================  ===============================================  ========
   Script                    Figure                                           Verdict
   ========================  ===============================================  ========
   ``check-clock-tree``      core insertion 3.33 ns at slow (mean 2.45 ns),    FAIL
                             1.87 ns at fast; group skew at slow 0.45,
                             1.15, 1.05 and 0.44 ns, at fast 0.28, 0.79,
                             0.91 and 0.25 ns
   ``check-hold-buffers``    1.32% of cell area (919 cells), 1.01% at SRAM     PASS
                             inputs
   ``check-utilization``     1.5001 : 1, 52.09% at the start, 55.51% final     PASS
   ``check-pause-latency``   58.2 ns at slow against 95.5 ns                   PASS
   ``check-no-topmetal2``    no TopMetal2 shape, TM2.bR has nothing to judge   PASS
   ``check-clock-slew``      no SDC sets a clock path limit                    PASS
   ``check-four-state-sim``  983 samples of 24 control outputs, none unknown   PASS
   ``check-scan-shift-sim``  all sixteen chains shift their length             PASS
   ========================  ===============================================  ========

The east port registers have a mean insertion of 1.87 ns at slow, 0.58 ns
ahead of the core mean, against the plan's 2.0 ns. The SRAM clock pins
lead the registers that drive them by 0.52 ns (``B_CLK``) and 0.62 ns
(``A_CLK``) on average. The shift balance of the clock tree stage was
made on placement estimates, and groups 1 and 2 came out 1.15 and 1.05 ns
wide at slow after routing, with the aligner's sub-tree earliest in group
1 and the register block's latest in group 2.


11 Layout R2
============

11.1 Runs
---------

The checks were run group by group with ``--only``, each with its own
output folder, on the final database of R2 (``runs/route.rst``), because
the whole ``make signoff`` would not have finished in the time left. The
layout is that of ``build/flow2b``, written by ``final.tcl`` from the
routed database of R2 with the fill rules without TopMetal2. The timing
group was run on ``build/flow2a``, the same routed database with the
kit's full fill rules, and gate-level simulation on its netlist, which is
the same. Function, coverage and mutants ran on the RTL of commit 7ccb6c0
(``runs/bench.rst``). The whole run, the shift workload's power variant
and ``--record`` have not been run. Each command below is ``signoff run
signoff/jerboa_fa.toml`` with ``-D flow=`` the folder and ``--only``
the checks or groups given.

.. table:: Checks

   ======================================  ==================================================  ==========
   Options                                 Result                                              Time
   ======================================  ==================================================  ==========
   lock, design, bench, mutants, coverage  lock, design, bench (18 of 18), coverage pass;       2,893 s
                                           mutants OPEN, 25 of 30 and 17 of 20
   gatesim                                 PASS, 24 of 24, ``bist`` included                    2,029 s
   logic                                   size, equiv and rtl pass; structure and crossings    236 s
                                           failed on the first layout
   crossings, structure                    structure passes; crossings 16 of 17                 121 s
   timing                                  corners, parasitics, sdc, constrained and            889 s
                                           exceptions pass; slack, clocks, electrical fail
   layout                                  placement, antenna, grid, power (56.1 mW),           1,434 s
                                           routing, macros and ir (0.33%) pass
   drc, lvs                                lvs passes (10 of 10); drc see 11.4                  2,192 s
   power, ir, shift workload               power (45.8 mW) and ir (0.27%) pass                  1,320 s
   ======================================  ==================================================  ==========

11.2 Failures and causes
------------------------

The structure check first found 18 register port bits that no register
takes. They are listed under ``[[allow]]`` with their reason. The crossing
check first found the scan outputs fed from every functional domain,
listed as a crossing of scheme ``other`` in the functional modes, and
reset synchronizer first stages feeding a lockup latch:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to g_chip[13].u_core_root.u_reset_sync.u_stage1: stage 1 of 2
        (g_chip[13].u_core_root.u_reset_sync.u_stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds g_chip[13].u_core_root.u_reset_sync.u_stage2, scan_lockup_10_0

``chains.tcl`` now keeps each synchronizer's stages together in a chain.

The first timing run timed the scan ports against the functional clocks
(setup -26.4 ns from ``scan_in[2]``), since the kit's scan flip-flops
check their scan data with no enable condition. The functional SDC now
bounds those paths (``doc/constraints.rst``). The second timing run gave
the slack below, worst at each mode and corner, in ns.

.. code-block:: text

   setup/func/slow      -2.881  scan_lockup_8_0/Q to u_link_shadow.data_out[6]/SCD, 197 endpoints
   output_setup/func/slow -0.952 g_row[1].u_packer.axis_tdata[18] to axis1_tdata[18], 149 endpoints
   hold/func/slow       -0.276  scan_lockup_3_0/Q to g_chip[0].u_fifo_reader.sram_bist_address[5]/SCD
   hold/func/fast       -0.187  the same, 12 endpoints
   output_hold/func/fast -0.119 g_chip[0].u_link_lane.link_pause to link_pause[0]
   setup/bist/slow      -5.434  u_mbist.bist_select to g_chip[1].u_fifo_reader.bist_fail
   hold/bist/slow       -0.490  g_chip[6].u_fifo_reader.bist_value_held to u_ram/A_BIST_DIN[15]
   setup/capture/slow   -5.529  u_mbist.bist_select to g_chip[8].u_fifo_reader.bist_fail
   hold/capture/fast    -0.273  g_chip[6].u_link_lane.stopped to u_mbist.u_stopped_sync.g_bit[6].u_stage1

The BIST select broadcast (33 loads, 1,413 fF, 9.0 ns of slew at slow) was
never repaired: the functional SDC holds it at 0, and repair leaves a
constant net alone. The flow now frees it for repair as it frees the scan
enables. The lockup latch hops kept no hold repair, because the flow cut
every path to a scan data pin from the functional clocks; the cut now
holds for setup only. The stream outputs miss by the east registers'
insertion (2.59 ns mean against the plan's 2.0 ns).

The clocks check found clock pin slew of 1,344 ps at typical on 57 pins,
east port registers up to 1.00 ns from the ``clk_core`` mean (0.5 ns
allowed), and the fanout check 39 tree root buffers with 32 loads. The
clock tree stage now splits every tree net of more than eight loads (39
nets and 112 buffers on the tree of R2).

The fixes of this section were made after R2 and are in the flow, but no
layout with them has been timed yet.

11.3 The project's own scripts
------------------------------

``make signoff-scripts`` on ``build/flow2a`` and ``make check-no-topmetal2``
on ``build/flow2b`` gave the results below.

.. table:: Own scripts on R2

   ========================  ==============================================  ========
   Script                    Figure                                          Verdict
   ========================  ==============================================  ========
   ``check-clock-tree``      core insertion 3.93 ns at slow (mean 2.70 ns),  FAIL
                             group skew 0.95 to 1.49 ns at slow, 0.67 to
                             1.11 ns at fast; fast ``func`` passes
   ``check-hold-buffers``    2.92% of cell area, 0.83% at SRAM inputs         PASS
   ``check-utilization``     1.5001 : 1, 52.09% at the start, 55.77% final    PASS
   ``check-pause-latency``   57.3 ns at slow against 95.5 ns                  PASS
   ``check-no-topmetal2``    61,404 shapes on flow2a, none on flow2b          FAIL, PASS
   ``check-clock-slew``      no SDC sets a clock path limit                   PASS
   ``check-four-state-sim``  no control output unknown after reset            PASS
   ``check-scan-shift-sim``  all sixteen chains shift their length            PASS
   ========================  ==============================================  ========

The SRAM clock pins lead the registers that drive them by 0.45 ns
(``B_CLK``) and 0.55 ns (``A_CLK``) on average, against the plan's 0.7 ns.

11.4 Runs not finished
----------------------

The shift workload's power and IR were run with ``-D
workload=shift_random -D power_mode=shift``. The kit's DRC deck on the GDS
of ``build/flow2b`` was still running when this record was written, and
its result is not recorded here.


12 The whole run on layout R5
=============================

``make signoff`` was run in a clone of commit 1952dcd at eight threads
(``runs/route.rst``, section 13). Synthesis to placement had been built
there from an earlier commit with the same inputs and were reused by the
stages' content hashes, so this is not a run from an empty build folder.
Its sign-off run, ``signoff run signoff/jerboa_fa.toml -j 8 --record``,
ended after 3,392 s:

.. code-block:: text

   SIGNOFF FAIL jerboa_fa-workload (not signed off): 25 passed; failed: clocks; open: mutants, slack, electrical

``clocks`` failed only on its pending row, under which nothing failed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row jerboa_fa:clocks: remove the row

The row is removed. Every check of R4's list passed again, among them
``lvs`` (1,625 s), ``drc`` with the main rules (2,024 s), ``equiv``,
``crossings``, ``gatesim`` (24 of 24, ``test=backpressure`` on the final
netlist among them), ``routing`` and ``antenna``. The power check read
61.48 mW on ``test=workload`` and ``ir`` 0.42% on VDD and 0.40% on VSS,
against 1.6%. The power and IR checks on the shift workload then passed:
50.58 mW at typical in ``shift``, and 0.34% drop on VDD and 0.32% on VSS. ``mutants`` ran the bench of that commit, which catches 25
of 30; the bench of commit 8a2780c catches 28 of 30 on the same RTL
(``runs/bench.rst``, section 10). The figures are in ``runs/signoff.csv``.

13 Failures and causes on R5
============================

The final stage's own reading, now with the sign-off's corner scales,
agreed with the sign-off: setup -0.297 ns against -0.29674 ns and hold at
fast -0.132 ns against -0.145 ns in ``func``.

.. table:: Open items of R5 against R4

   ==================================  ================================  ================================
   Item                                R4                                R5
   ==================================  ================================  ================================
   func setup, slow                    -1.30 ns, 75 endpoints            -0.297 ns, 6 endpoints
   stream output setup, slow           -0.16 ns, 33 ports                met
   func hold, fast                     -0.29 ns, 105 endpoints           -0.145 ns, 66 endpoints
   capture and shift hold              -0.29 ns at fast                  -0.394 ns at typical
   clock pin slew, port spread         3 pins, clk_shift2 1.33 ns        met
   slew pins over, slow                27                                3
   capacitance pins over, slow         21                                1
   ==================================  ================================  ================================

The setup misses are no longer on the paths across the SRAM field. The
worst is the decode of chip 12's tag queue read pointer into its
reader's ``match_frame``, twenty levels of x1 cells in one cycle:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.29674 ns, g_chip[12].u_tag_queue.read_pointer[3]$_DFFE_PN0P_/Q
   to g_chip[12].u_fifo_reader.match_frame[10]$_DFF_PN0_/D; 6 of 23372 endpoints miss

The ``func`` hold misses are at the link data inputs (``link_data[212]``
into chip 13's lane). The capture and shift hold misses run from each
link lane's Gray write pointer into the reader's synchronizer, between
the shift clocks of the link and core sub-trees of one chip. In ``func``
those are asynchronous crossings, so the flow, which repairs in the
``func`` constraints with the scan enables free, never times them:

.. code-block:: text

   hold/capture/typ_1p20V_25C: -0.39452 ns, g_chip[2].u_link_lane.write_pointer_gray[6]$_DFF_PN0_/Q
   to g_chip[2].u_fifo_reader.u_write_pointer_sync.g_bit[6].u_stage1/D; 56 of 33833 endpoints miss

The capacitance miss is ``g_chip[15].u_fifo_reader.match_frame[6]`` (545
fF at slow against 300 fF), and the slew misses are at ``_52501_/A``
(3.59 ns) and at chip 15's ``key_frame[6]/SCD`` (3.43 ns), against 2.51 ns.

14 The project's own scripts on R5
==================================

``make signoff-scripts`` ran on R5 beside the sign-off run.

.. table:: Own scripts on R5

   ======================  ==========================================================
   Script                  Result
   ======================  ==========================================================
   clock tree              FAIL: insertion 4.27 ns at ``u_aligner.release_missing[3]``,
                           mean 2.59 ns; shift skew 1.24, 1.50, 0.81 and 1.19 ns at
                           slow and 0.76, 0.96, 0.44 and 0.42 ns at fast; east port
                           registers 1.88 ns on the mean
   hold buffers            PASS, 2.16% of cell area (1,586 cells)
   utilization             PASS, 52.41% at the start, 56.44% final
   pause latency           PASS, 57.3 ns at slow
   no TopMetal2            PASS
   clock slew              no clock slew limit in the constraints, nothing to judge
   four-state              PASS
   scan shift              PASS, 16 of 16 chains
   ======================  ==========================================================

The cause of the late aligner pin is in ``runs/cts.rst``, section 11.

15 Timing of the ECO trials E3 and E4
=====================================

The ECO stage's trial E3 on R5's routed database (``runs/route.rst``,
section 14) was checked with ``signoff run --only slack,clocks,electrical
-D flow=...`` (``build/signoff/e3_timing``), so that layout had no LVS,
DRC or gate-level run. ``clocks`` passed every item but the stale pending
row, and ``electrical`` kept R5's four pins.

.. table:: Sign-off slack and electrical checks, R5, E3 and E4

   ==================================  ================  ================  ================
   Item                                R5                E3                E4
   ==================================  ================  ================  ================
   func setup, slow                    -0.297 ns, 6      -0.229 ns, 8      -0.191 ns, 4
   func hold, fast                     -0.145 ns, 66     -0.055 ns, 1      -0.057 ns, 1
   capture and shift hold, typical     -0.394 ns, 56     -0.451 ns, 57     -0.459 ns, 59
   slew pins over, slow                3                 3                 0
   capacitance pins over               1                 1                 0
   ==================================  ================  ================  ================

The sign-off's reading of E3 agreed with the final stage's (-0.229 ns of
setup in both, hold at fast -0.055 against -0.041 ns), as did that of
trial E4 (``build/signoff/e4_timing``), which sizes the drivers of the
electrical misses in the ECO: -0.191 ns of setup in both. E4's
``electrical`` check passed every item but its pending row, so the row is
removed. The capture and shift hold misses are untouched by the ECO,
which repairs in the ``func`` constraints.

16 The whole run on layout R7
=============================

``make signoff`` was run in a clone of commit a714d36 from an empty build
folder, at eight threads (``runs/route.rst``, section 18). Its sign-off
run, ``signoff run signoff/jerboa_fa.toml -j 8 --record``, ran beside
``signoff run --release`` at four jobs and ended after 4,614 s:

.. code-block:: text

   SIGNOFF FAIL jerboa_fa-workload (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The power and IR run on the shift workload (``-j 2``) and ``make
signoff-scripts`` were started by hand during the sign-off run, with the
commands that ``make signoff`` gives them. ``make signoff``'s own shift
workload step then stopped at once with ``SIGNOFF ERROR: another run is
using .../signoff/shift_random``, and its script step was stopped by hand
as a repeat. The checks below failed or are open.

.. table:: Failed and open checks of R7

   ==============  ================================================================
   Check           Items
   ==============  ================================================================
   ``slack``       func and bist setup -0.052 ns at slow on 1 endpoint, chip 7's
                   ``u_ram/B_DOUT[26]`` to ``read_data[26]``; stream output setup
                   -0.262 ns on 5 ports of row 0 (``axis0_tdata[37]``)
   ``electrical``  7 slew pins over at slow, worst 2.573 ns against 2.507 ns at
                   chip 4's ``sram_bist_select`` register and ``_58451_/A1``
   ==============  ================================================================

Hold is met in every mode at every corner, where R5 missed by 0.145 ns in
``func`` and 0.394 ns in ``capture`` and ``shift``. Every other check
passed, ``lvs``, ``drc`` with the main rules, ``equiv``, ``crossings``,
``gatesim`` (24 of 24, the stuck-cell BIST runs of ``test=bist`` on the
final netlist among them), ``routing`` and ``antenna`` among them. The
``rtl`` check notes that 3 of 38,293 compare points rest on 20,000
random cycles rather than a proof. The IR drop was 0.41% on VDD and
0.39% on VSS at 61.26 mW on ``test=workload``, and 0.33% on VDD and 0.31% on VSS at 50.49 mW on
``test=shift_random``, against 1.6%. The figures are in
``runs/signoff.csv``.

.. table:: Own scripts on R7

   ======================  ==========================================================
   Script                  Result
   ======================  ==========================================================
   clock tree              FAIL: insertion 4.078 ns at ``u_aligner.status_held[3]``,
                           mean 2.735 ns; shift skew 1.058, 1.315, 0.714 and 1.377 ns
                           at slow and 0.774, 0.883, 0.388 and 0.545 ns at fast; east
                           port registers 1.571 ns on the mean
   hold buffers            PASS, 3.40% of cell area (2,585 cells, 778 of them at
                           SRAM inputs)
   utilization             PASS, 52.41% at the start, 56.78% final
   pause latency           PASS, 57.1 ns at slow, 54.4 ns at fast
   no TopMetal2            PASS
   clock slew              no clock slew limit in the constraints, nothing to judge
   four-state              PASS
   scan shift              PASS, 16 of 16 chains
   ======================  ==========================================================

The stream output misses follow the east port branch's driver (trial E7,
``runs/route.rst`` section 17, and trial C27, ``runs/cts.rst`` section
12). The slew misses are on a broadcast whose driver the ECO stage sizes
only where its own reading finds a miss, and these pins were under the
limit there.

17 The release run on R7
========================

``signoff run signoff/jerboa_fa.toml --release -j 4`` ran on the same
layout beside the sign-off run. It had not ended after 7,300 s, when the
session's results were landed, and it was stopped there with no verdict.
By then it had passed ``lock``, ``design``, ``size``, ``structure``,
``lvs``, ``drc``, ``equiv``, ``antenna``, ``placement``, ``coverage``,
``bench``, ``crossings``, ``power``, ``grid``, ``rtl`` and ``macros``, as the
sign-off run had. Its verdict could not have been a pass, since ``slack``
and ``electrical`` miss on R7, but it is not recorded.

18 The whole run on layout R8
=============================

``make signoff`` was run in a clone from an empty build folder, at eight
threads (``runs/route.rst``, section 19). Its first attempt, at commit
cae90d2, stopped in the global route stage; the second, at commit
049465a and then 7f0cba5, carried over the stages up to the clock tree
by their hashes. Commit 7f0cba5 differs from 049465a only in
``signoff/pending``, from which it takes the slack and electrical rows
of R7. The sign-off run, ``signoff run signoff/jerboa_fa.toml -j 8
--record``, ran beside the shift workload's power and IR run (``-j 4``)
and the project's scripts, as ``make signoff`` now starts them, and
ended after 4,309 s:

.. code-block:: text

   SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The shift workload run ended with ``SIGNOFF PARTIAL`` (its two checks,
``power`` and ``ir``, passed). Setup is met in every mode at every corner
(worst +0.298 ns in ``func`` and ``bist`` at slow, +1.109 ns in
``capture``), and hold too (worst +0.098 ns at fast in every mode).

.. table:: Sign-off figures of R8 against R7

   ================================  ==================  ==================
   Figure                            R7                  R8
   ================================  ==================  ==================
   setup, worst (ns)                 -0.262              +0.298
   hold, worst (ns)                  +0.094              +0.098
   slew pins over the limit          7                   0
   clock pin slew, worst (ps)        \-                  139.2
   cell area (um2)                   1,217,724           1,208,211
   wire length (um)                  6,070,900           6,041,831
   power, workload (mW)              61.26               61.29
   IR drop, workload, VDD            0.41%               0.41% (4.91 mV)
   power, shift workload (mW)        50.49               50.57
   IR drop, shift workload, VDD      0.33%               0.33% (3.94 mV)
   mutants, all and control          28 of 30, 18 of 20  27 of 30, 18 of 20
   coverage, lines and branches      99.29%, 98.57%      99.29%, 98.57%
   ================================  ==================  ==================

The mutant survivors are those of R7 with one more, the stuck bit of the
tag queue's ``read_held`` distance that ``runs/bench.rst`` (section 12)
lists since the RTL of commit c5300f1. The ``rtl`` check notes, as on
R7, that 3 of 38,296 compare points rest on 20,000 random cycles rather
than a proof. The ``drc`` check ran the kit's main rules only, and notes
that density was not checked.

.. table:: Own scripts on R8

   ======================  ==========================================================
   Script                  Result
   ======================  ==========================================================
   clock tree              FAIL: insertion 3.773 ns at ``u_aligner.status_held[12]``,
                           mean 2.653 ns; shift skew 1.595, 1.089, 0.949 and 0.875 ns
                           at slow and 0.967, 0.692, 0.565 and 0.346 ns at fast; east
                           port registers 1.295 ns on the mean
   hold buffers            PASS, 2.78% of cell area (2,108 cells, 739 of them at
                           SRAM inputs)
   utilization             PASS, 52.41% at the start, 56.63% final
   pause latency           PASS, 57.7 ns at slow, 54.7 ns at fast
   no TopMetal2            PASS
   clock slew              no clock slew limit in the constraints, nothing to judge
   four-state              PASS
   scan shift              PASS, 16 of 16 chains
   ======================  ==========================================================

The latest pins of shift group 0 are the BIST stop synchronizer's. An
OpenROAD session on the final database in ``capture`` at slow shows
where their clock comes late::

   0.957    0.152    0.282    5.777 ^ clkbuf_2_3_0_mbist_clock/X (sg13g2_buf_16)
   0.038    0.094    1.235    7.012 ^ clkbuf_4_13__f_mbist_clock/X (sg13g2_buf_16)
                     0.002    7.013 ^ u_mbist.u_stopped_sync.g_bit[3].u_stage1/CLK

The BIST clock's second-level buffer drives 0.957 pF, and its far loads
see 1.2 ns of wire. The synchronizer's bits are placed near the chips
whose status they take, across the die, under the one BIST sub-tree
root. This is the same kind of spread as the aligner's registers behind
the core insertion miss; both stay in ``signoff/pending``.

While the sign-off run went on, ``make views`` was first started in the
same clone at two threads. The stage hashes hold the thread count, so it
rebuilt synthesis and the stages up to the clock tree at two threads,
and it was stopped in the global route stage before it reached the
routed stages. The sign-off's inputs were not touched: the final
database, GDS, netlists and SPEF kept their times, and the two-thread
``1_synth.v`` is the same in content as the eight-thread one of the same
RTL. The views were then made with ``make views -o gds``
(``runs/views.rst``).

19 The release run on R8
========================

``signoff run signoff/jerboa_fa.toml --release -j 8`` was run on R8 in
the same clone after the sign-off run, beside ``make
signoff-drc-extra`` at four jobs, and ended after 3,959 s:

.. code-block:: text

   SIGNOFF PASS jerboa_fa-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of section 18, and its ``record`` check found the
21 recorded figures within 2% of ``runs/signoff.csv``, which the
sign-off run had written. The kit's extra DRC rules are not part of it
(``doc/signoff.rst``).

20 The full shift workload run on R8
====================================

Up to R8, ``make signoff`` ran only the ``power`` and ``ir`` checks on the
shift workload. The full run, ``signoff run signoff/jerboa_fa.toml -D
workload=shift_random -D power_mode=shift -j 8 --out
build/signoff/shift_full``, was made on R8 in the R8 clone (commit
7f0cba5), beside the flow of the next clean run, and ended after about
4,090 s:

.. code-block:: text

   SIGNOFF FAIL jerboa_fa-shift_random (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for jerboa_fa-shift_random: run once with --record, and commit it

Every other check passed, with the figures of the workload run
(section 18) where they do not depend on the workload. The shift
workload draws 50.57 mW (23.20 mW of it in the clock network) and drops
0.33% (3.94 mV) on VDD. The ``record`` check compares a run's figures
with its own row of ``runs/signoff.csv``, and the file had only the
workload's. ``make signoff`` now runs the shift workload in full with
``--record`` (commit 2850284), so that both rows are written.

21 Both workloads on layout R9
==============================

``make signoff`` was run in a fresh clone of commit cdf029f from an empty
build folder, at eight threads, and built layout R9, which repeats R8
(``route.rst``, section 20). At cdf029f its shift workload run lacked
``--record`` and would have failed the ``record`` check as in section
20, so the run was stopped once the flow had ended, the clone was moved
to commit c763a3a, and ``make signoff`` was started again. The flow's
stages were carried over by their hashes. Commit c763a3a adds the bench
change of ``runs/bench.rst``, section 13 (the disable sweep on chips 5
and 14) and the Makefile's ``--record`` for the shift workload. The
sign-off part took 5,130 s.

.. code-block:: text

   SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jerboa_fa-shift_random: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGN-OFF SCRIPTS FAILED: check-clock-tree
   make signoff failed: signoff-scripts

The workload run (eight jobs) ended after 4,369 s and the shift workload
run (six jobs) after 5,109 s. Each wrote its 19 figures to its own row of
``runs/signoff.csv``. The workload's row came out unchanged from R8's, and
the shift workload's row is new. The figures of the two runs differ only
in the bench cycle count and in power.

.. table:: Sign-off figures of R9 on the two workloads

   ================================  ==================  ==================
   Figure                            ``workload``        ``shift_random``
   ================================  ==================  ==================
   setup, worst (ns)                 +0.298              +0.298
   hold, worst (ns)                  +0.098              +0.098
   power (mW)                        61.29               50.57
   clock network power (mW)          26.16               23.20
   IR drop, VDD                      0.41% (4.91 mV)     0.33% (3.94 mV)
   mutants, all and control          27 of 30, 18 of 20  27 of 30, 18 of 20
   coverage, lines and branches      99.29%, 98.57%      99.29%, 98.57%
   gatesim                           24 of 24            24 of 24
   ================================  ==================  ==================

The survivors are those of R8 (1, 12 and 15 over all modules, 106 and
108 in control), also with the new sweep (``runs/bench.rst``, section
13.2). The shift workload run's bench check noted that its runs took
43 s, over the 40 s that it asks for; the workload run's made no such
note. The notes of the other checks are those of R8, among them
that the ``drc`` check ran the kit's main rules only and that 3 of
38,296 compare points of the ``rtl`` check rest on random cycles.

The project's scripts gave the output of R8 line for line, apart from
the file paths: the clock tree script fails on the core insertion
(3.773 ns) and the shift group skew (1.595, 1.089, 0.949 and 0.875 ns at
slow), which stay in ``signoff/pending``, and every other script
passes.
