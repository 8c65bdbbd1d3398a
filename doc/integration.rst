.. --------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip
.. --------------------------------------------------------------------

==============================
Jerboa-FA integration notes
==============================

1 Design
========

Jerboa-FA is delivered as one hard block, ``jerboa_fa``, in IHP SG13G2. It
is flat, carries its own power grid on Metal1, Metal5 and TopMetal1, and
leaves TopMetal2 to the chip. It runs on four input clocks that are
asynchronous to each other and has its own scan clocking and memory BIST.
Release 1.2 is layout R16 (flow of commit ab49602). Its sign-off runs on
the sustained workload (``make signoff``'s workload run and the release
run) and on the shift test of that release give the verdict PASS, and
the project's scripts pass, the clock tree check among them (core
insertion 2.733 ns at slow against 3.0 ns, shift group skew 0.272 to
0.478 ns at slow and 0.185 to 0.217 ns at fast against 0.6 ns). Every
figure below names the routed layout that it comes from; figures of
earlier layouts are marked as such. The views are those of layout R16 (``runs/views.rst``,
section 9).
The RTL of the repository mends eight faults of the aligner and tag
queue that R16 carries (``doc/design_review.rst``, section 11), and its
ports are unchanged. It also moves some clock sub-trees between scan
groups, so the link ports of lanes 12 and 13 are timed on
``clk_shift2`` in the scan modes, where R16 times them on ``clk_shift3``
(``doc/constraints.rst``, section 4.2). Its layout, R22, gives SIGNOFF
PASS on the sustained workload, with setup at +0.300 ns at slow, hold at
+0.107 ns at fast and a static IR drop of 0.404% at 58.13 mW, and every
project script passes (core insertion 2.622 ns at slow, shift group skew
0.408 to 0.598 ns at slow); its shift workload gives SIGNOFF PASS too
(48.84 mW, 0.276% on VDD), but its views have not been read back, so the tables below, apart from
``handoff/jerboa_fa.scan.json``, describe R16 and not R22
(``runs/signoff.rst``, section 30). The open items are listed in
section 9.

``make views`` writes the hand-off views into ``build/views`` from the
final database of the layout in the build folder. ``make views-check``
reads them back (section 5.4). The views are listed below.

.. table:: Hand-off views

   ==============================  ==============================================================
   File                            Content
   ==============================  ==============================================================
   ``jerboa_fa.gds``               Layout with its metal fill, as the sign-off checked it
   ``jerboa_fa.lef``               Abstract: outline, signal and supply pins, antenna areas,
                                   obstructions
   ``jerboa_fa.MODE.CORNER.lib``   Port timing model, for each mode and for the slow and fast
                                   corners
   ``jerboa_fa.MODE.CORNER.sdc``   Constraints of each mode and corner, with the clock arrival
                                   at the port registers as numbers
   ``jerboa_fa.v``                 Netlist without physical-only cells
   ``jerboa_fa.physical.v``        Netlist with fill, decap and antenna cells and supply pins
   ``jerboa_fa.CORNER.spef``       Parasitics at the slow, typical and fast extraction corners
   ``jerboa_fa.scan.json``         Scan groups, chains and their elements
   ==============================  ==============================================================

MODE is one of ``func``, ``bist``, ``capture`` and ``shift``. The slow corner
is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The kit has no tap
cells, so the physical netlist differs from the other by fill, decap and
antenna cells only.

2 Abstract
==========

2.1 Outline and pins
--------------------

The block is 3116.16 um wide and 2086.56 um high, with its origin at the
lower left corner. Every signal pin is a 0.20 x 0.72 um rectangle on the
edge, on the layer that the pin placer chose. The pin groups of R16 are
listed below, with the span of their centres along the edge. The table
is printed by ``scripts/integration_tables.py`` from the LEF view of
R16, whose pins lie where R8 placed them.

.. table:: Signal pins of R16

   =======================================  ======  =======  ==========================  ======================
   Pins                                     Bits    Edge     Layer                       Span (um)
   =======================================  ======  =======  ==========================  ======================
   ``link_*`` of lanes 0 to 7               144     west     Metal3                      y 1335.18 to 1816.08
   ``link_*`` of lanes 8 to 15              144     west     Metal3                      y 398.58 to 877.38
   ``clk_link``, ``rst_link_n``             2       west     Metal3                      y 1102.08 to 1104.18
   ``axis0_*``                              76      east     Metal3                      y 1333.08 to 1490.58
   ``axis1_*``                              76      east     Metal3 (41), Metal5 (35)    y 795.48 to 879.48
   ``clk_core``, ``rst_core_n``             2       east     Metal3                      y 1102.08 to 1104.18
   ``reg_*``, ``clk_reg``, ``rst_reg_n``    77      south    Metal2                      x 2226.24 to 2454.24
   ``scan_*``, ``clk_test``                 36      south    Metal2                      x 2223.84 to 2492.64
   =======================================  ======  =======  ==========================  ======================

Lane ``i`` keeps its 18 pins together, beside its own FIFO. The lanes of
each channel alternate between the upper and lower SRAM rows (block
specification, section 10), so the order along the west edge is not the
lane order.

The script reads a build folder's views and final DEF as shown below,
and the tables of R16 in these notes come from R16's views and final DEF
in this way. The DEF must give the same outline and signal pin shapes as
the LEF, and a supply tap at each end of every strap of section 3.1.

::

   python3 scripts/integration_tables.py build/views --def build/flow/final.def --layout R16

The script prints nothing and exits with 1 when a view is missing, ends
early or holds a line that it does not understand, or when a pin of the
Liberty model has no LEF pin. On R13's views with ``link_pause[3]`` taken
out of the LEF (``tests/cases/views_pin_removed.sed``) it stops with
``FAIL  link_pause[3]: in the Liberty model, no LEF signal pin``, and on
a ``func`` slow model cut after 6,000 lines
(``tests/cases/integration_tables_truncated_lib.sed``) with
``ends inside a group (truncated)``.

2.2 Obstructions and keep-outs
------------------------------

Metal1 to TopMetal1 are obstructed over the whole outline, except the
ten TopMetal1 straps that carry the supply pins (section 3). No chip
wiring may enter the block on these layers. TopMetal2 carries nothing of
the block, and the chip may route over it, with the spacing of section
3.2. The block's own fill lies inside the outline on the kit's fill data
type (22), in the cell ``jerboa_fa_DEF_FILL``. In the GDS view of R13 it
covers Metal2 to TopMetal1, and Metal1 has none. A KLayout read of that
GDS finds shapes of data type 22 on these five layers only, all of them
in the fill cell, from 316 on TopMetal1 to 124,854 on Metal5. The chip's
fill on Metal1 to TopMetal1 must keep out of the block, and its
TopMetal2 fill may cover it.

2.3 Antenna data
----------------

Each signal pin of the LEF carries antenna areas on the layer of its
shape, taken from the routed database and the cells' LEF by
``flow/views.tcl``. An input gives the gate area of the cell inputs on
its net (``ANTENNAGATEAREA``), and an output the diffusion area of its
driver (``ANTENNADIFFAREA``). A diode on an input's net adds its
diffusion to that pin. The areas of R16 are listed below, as
``scripts/integration_tables.py`` prints them from the LEF view of R16.

.. table:: Antenna areas of the signal pins, R16

   =========================================================  ======  =======================
   Pins                                                       Bits    Area (um2)
   =========================================================  ======  =======================
   ``clk_link``, ``clk_reg``, ``clk_test``                    3       gate 1.4508
   ``clk_core``                                               1       gate 5.3196
   other inputs                                               319     gate 0.1092 to 0.2132
   unused inputs (``reg_addr[1:0]``, ``reg_wdata[31:16]``)    18      gate 0.0000
   outputs                                                    216     diffusion 0.7086
   =========================================================  ======  =======================

In R13, R15 and R16 the ``clk_core`` pin feeds two cells, the trunk inverter
``clktrunk_in`` (``sg13g2_inv_16``) and the east port buffer
``clktrunk_east`` (``sg13g2_buf_16``), as the final DEF of R13 shows,
so its gate area is larger than that of the other clock inputs. No input
of R16 carries a diffusion area. On R9 ``scan_mode`` had 2.0154 um2 from
a diode on its net. The unused inputs reach no gate.

The LEF gives no ``ANTENNAPARTIALMETALAREA``, so the chip's antenna
check does not see the block's own wire between a pin and its first
cell. The chip must allow for that wire in its own margin.

3 Power
=======

3.1 Supply pins
---------------

The block has one supply, VDD with VSS. Its grid has Metal1 rails,
horizontal Metal5 straps 3.0 um wide over the SRAM rows only, and
vertical TopMetal1 straps 5.0 um wide, one of each net every 37.8 um,
which run from the south edge to the north edge. The chip feeds each net
through five taps on the north edge and five on the south edge, at the
straps nearest to 10, 30, 50, 70 and 90% of the width. The LEF gives
each of these ten straps whole as a pin, so the chip can land its
TopVia2 on the strap anywhere along its length. The straps of R16 are
listed below, as ``scripts/integration_tables.py`` prints them from the
LEF view of R16. They are R8's straps.

.. table:: Supply pin straps of R16 (TopMetal1, 5.0 um wide, full height)

   =====  =====================  =====================
   Tap    VDD, left edge (um)    VSS, left edge (um)
   =====  =====================  =====================
   0      311.08                 292.18
   1      915.88                 934.78
   2      1558.48                1539.58
   3      2163.28                2182.18
   4      2805.88                2786.98
   =====  =====================  =====================

The static IR drop is computed by the sign-off with the block fed only
at the ends of these straps, 10 um at each edge. On R16 (the release
run on the sustained workload) it is 0.44% of the supply on VDD
(5.32 mV) and 0.38% on VSS (4.59 mV) at 60.64 mW for the functional
workload, against 1.6% at the workload's power. On the shift test of
R16's run (``shift_random``, 400 shift periods averaged with the lines
that follow them) it is 0.36% on VDD (4.30 mV) and 0.30% on VSS
(3.65 mV) at 49.98 mW. The shift workload of the block specification
(section 12.8), which fills every chain with random data and reads the
shift alone, was measured on R18 only, the layout of the present RTL:
0.283% on VDD (3.4 mV) and 0.259% on VSS (3.1 mV) at 48.67 mW
(``runs/signoff.rst``, section 27). In both runs on R16 the largest
drop of each rail is at the trunk inverter ``clktrunk_in``, beside the
``clk_core`` pin. On R18's shift workload it lies at the east edge of
the core, beside the east strip. The chip's own drop adds to the block's, so the chip's share is the rest of
its budget.

3.2 TopMetal2 over the block
----------------------------

TopMetal2 belongs to the chip. Its lines over the block must keep the
kit's rule TM2.bR: two lines that run side by side for more than 50 um,
where one of them is wider than 5 um, must be at least 5 um apart. The
rule holds for power straps and rings too. The block holds no TopMetal2
shape (``make check-no-topmetal2`` in the sign-off scripts of R16), so
the rule depends on the chip's wiring alone.

4 Clocks
========

The block takes four clocks, one for each domain, and derives the four
shift clocks of the scan modes from ``clk_test``. The input clocks are
asynchronous to each other, and every crossing between them is
synchronized inside the block. The clocks are listed below.

.. table:: Clocks

   ==============  =========  ==========  =================================  ====================
   Clock           Period     Port edge   Relation                           Modes
   ==============  =========  ==========  =================================  ====================
   ``clk_core``    8.680 ns   east        asynchronous                       ``func``, ``bist``
   ``clk_link``    52.083 ns  west        asynchronous                       ``func``, ``bist``
   ``clk_reg``     40.000 ns  south       asynchronous                       ``func``, ``bist``
   ``clk_test``    10.000 ns  south       asynchronous                       every mode
   ``clk_shift0``  40.000 ns  internal    ``clk_test`` edges 1, 5, 9         ``capture``, ``shift``
   ``clk_shift1``  40.000 ns  internal    ``clk_test`` edges 3, 7, 11        ``capture``, ``shift``
   ``clk_shift2``  40.000 ns  internal    ``clk_test`` edges 5, 9, 13        ``capture``, ``shift``
   ``clk_shift3``  40.000 ns  internal    ``clk_test`` edges 7, 11, 15       ``capture``, ``shift``
   ==============  =========  ==========  =================================  ====================

The setup uncertainty is 3% of each period and the hold uncertainty is
50 ps. The insertion delay of each tree, from the port to the earliest
and the latest register clock pin, latches included, is given below as
the model of R16 states it. The figures are the rising-edge values of
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
``func`` models, which are the same in ``bist``. They are nominal,
without derates, and count from the pin with the slew that the hand-off
SDC lists for it, without the delay of a driving cell. The table is
printed by ``scripts/integration_tables.py`` from the Liberty views of
R16.

.. table:: Clock insertion delay of R16 (ns, model arcs)

   ==============  ================  ================
   Clock           Slow, min-max     Fast, min-max
   ==============  ================  ================
   ``clk_core``    0.904 to 2.504    0.417 to 1.167
   ``clk_link``    1.744 to 3.230    0.764 to 1.512
   ``clk_reg``     0.999 to 1.151    0.440 to 0.494
   ``clk_test``    0.358 to 0.358    0.155 to 0.157
   ==============  ================  ================

The clock tree check of the sign-off scripts reads the same pins on the
routed database with the project SDC, which places ``sg13g2_buf_4`` and
20 fF at every input and derates the clock paths by 5%. Its latest
``clk_core`` arrival on R16 at slow, 2.733 ns at
``g_chip[12].u_fifo_reader.match_frame[1]``, is the model's 2.504 ns
with about 0.10 ns of that driving cell, both taken 5% late. An OpenSTA
session on R13's views with the ``func`` slow hand-off SDC gave
2.59 ns without derates for that pin with the driving cell and port
load, and 2.49 ns without them, which is R13's model figure. The chip
adds the delay of its own clock driver to the model's arcs.

The model also counts the lockup latches, which the clock tree check
leaves out. The same session on R8's views puts R8's latest ``clk_core``
pin at the lockup latch ``scan_lockup_10_1`` (3.84 ns at slow), while
the latest pin of R13, R15 and R16 is a flip-flop.

5 Port timing
=============

5.1 Budgets
-----------

Every port budget counts from the mean clock arrival at the block's
registers, except on the east edge, where it counts from the ``clk_core``
port, because the chip does not compensate the block's insertion delay.
Every minimum delay is 0. The budgets of the functional modes are listed
below.

.. table:: Functional port budgets

   =======================================================  ==============  ============  ============
   Ports                                                    Clock           Input max     Output max
   =======================================================  ==============  ============  ============
   ``link_data``, ``link_valid``                            ``clk_link``    23.437 ns
   ``link_pause``                                           ``clk_link``                  20.833 ns
   ``axis*_tready``                                         ``clk_core``    5.642 ns
   other ``axis*_*``                                        ``clk_core``                  5.642 ns
   ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``clk_reg``     20.000 ns
   ``reg_ack``, ``reg_rdata``                               ``clk_reg``                   16.000 ns
   ``scan_phase``                                           ``clk_test``                  4.000 ns
   =======================================================  ==============  ============  ============

In ``capture`` and ``shift`` every port is timed at 20.000 ns input and
16.000 ns output delay against the shift clock of the registers behind
it, and ``scan_phase`` at 4.000 ns against ``clk_test``. The groups of the
ports are given in the constraints document (Jerboa-FA timing
constraints, section 4.2). Each port is driven by ``sg13g2_buf_4`` and
loaded with 20 fF.

5.2 Clock arrival at the port registers
---------------------------------------

The hand-off SDC states the clock arrival that each budget counts from.
It is the arrival at one register of the tree near the mean, late for
the maximum delays and early for the minimum delays. It is added to each
input delay and taken off each output delay on that clock, since the
chip's capture edge comes that much later, and the delays carry
``-source_latency_included``, so the timer adds no latency of its own.
The arrivals of R16 are listed below, from the headers of its hand-off
SDC files in every mode, as ``scripts/integration_tables.py`` prints
them. The east ports count from the port and have none.

.. table:: Clock arrival at the port registers of R16 (ns, late / early, with 5% derates)

   ================  ===============  ===============  ========================
   Clock             Slow             Fast             Modes
   ================  ===============  ===============  ========================
   ``clk_link``      2.732 / 2.471    1.248 / 1.129    ``func``, ``bist``
   ``clk_reg``       1.233 / 1.111    0.510 / 0.460    ``func``, ``bist``
   ``clk_test``      0.454 / 0.411    0.193 / 0.175    every mode
   ``clk_shift0``    3.950 / 3.564    1.749 / 1.581    ``capture``, ``shift``
   ``clk_shift1``    3.956 / 3.570    1.741 / 1.573    ``capture``, ``shift``
   ``clk_shift2``    3.957 / 3.571    1.708 / 1.545    ``capture``, ``shift``
   ``clk_shift3``    4.017 / 3.630    1.755 / 1.585    ``capture``, ``shift``
   ``clk_shift0``    1.347 / 1.219    0.568 / 0.514    ``func``, ``bist``
   ``clk_shift1``    1.387 / 1.254    0.574 / 0.519    ``func``, ``bist``
   ``clk_shift2``    1.156 / 1.046    0.489 / 0.443    ``func``, ``bist``
   ``clk_shift3``    1.173 / 1.061    0.495 / 0.448    ``func``, ``bist``
   ================  ===============  ===============  ========================

In the functional modes the shift clocks stand still. No scan flip-flop
takes a shift clock there, so their arrival is taken at the scan enable
stage of each group (``u_test_clocks.scan_enable``), and the SDC bounds
the scan ports by ``set_max_delay`` as well (section 5.3).

5.3 Timing model
----------------

The Liberty model holds setup and hold arcs from each input to its clock
pin, clock-to-output arcs indexed by load, and, in the functional modes,
the insertion delay of each clock. It is written from the routed layout
with the extracted parasitics of its corner, one corner in each session,
and from the hand-off SDC without its driving cells and port loads,
because the writer counts the driving cell of a clock port into every
arc. The chip uses it as follows.

- The delay arcs are nominal. The chip applies its on-chip variation to
  the block as to a cell, 5% early and late as in the block's own
  constraints.
- The setup and hold arcs already include the block's 5% derates,
  because a derate on a cell does not reach a check arc.
- Each check arc holds for the slew that ``sg13g2_buf_4`` gives at that
  port with 20 fF, which the hand-off SDC lists in its header. A much
  slower driver moves the first stage behind the port.
- In ``capture`` and ``shift`` every port is related to the ``clk_test``
  pin, and its arcs include the divider and the tree of its group's
  shift clock. The chip creates the four shift clocks as generated clocks
  of its test clock with the edges of section 4, on the net that feeds
  the block's ``clk_test`` pin, and adds them there (``-add``) so that
  ``clk_test`` keeps reaching the pin. A clock created on the block's pin
  itself stops ``clk_test`` there.
- In those modes the model cannot tell which clock at the ``clk_test``
  pin launches or captures a port. The chip times each port only against
  the clock that the hand-off SDC names for it, and cuts the other clocks
  of the pin from that port.
- The ports that the SDC bounds by an exception have no arc: the three
  resets in ``func`` and ``bist`` (a ``set_max_delay`` of one period of
  their own domain, without hold) and the scan ports there (a
  ``set_max_delay`` of 40 ns toward and from the functional clocks). The
  chip applies these bounds itself.
- ``scan_mode`` is static in every mode and ``scan_en`` in ``func``,
  ``bist`` and ``shift``, so they have no arc there.

5.4 Read-back
-------------

``make views-check`` reads the LEF and each Liberty file in OpenROAD with
the netlist's port list, checks that every port has a pin of the same
direction in both and that no other signal pin exists, and checks the
supply pins and obstructions of the LEF. It then times a top that holds
one instance of the block, with the hand-off SDC's clocks, port delays,
drivers, loads and derates, and compares the worst setup and hold slack
of every port with the block's own. The block's slack comes from the
routed database with the same SDC, corner and SPEF, without the common
clock path credit, which the model cannot give. A port whose block path
is clocked and that has no arc in the model fails, and so does a
difference of more than 50 ps. The results of R16, the layout of release
1.2, are listed below (``runs/views.rst``, section 9).

.. table:: Read-back of the R16 views (make views-check)

   ===========  ======  ==========  ==========  ========  ========
   Mode         Corner  Pairs       Largest     Failures  Result
                        compared    difference
   ===========  ======  ==========  ==========  ========  ========
   ``func``     slow    996         +0.014 ns   0         passed
   ``func``     fast    996         +0.004 ns   0         passed
   ``bist``     slow    996         +0.014 ns   0         passed
   ``bist``     fast    996         +0.004 ns   0         passed
   ``capture``  slow    1064        +0.038 ns   0         passed
   ``capture``  fast    1064        -0.038 ns   0         passed
   ``shift``    slow    1062        +0.038 ns   0         passed
   ``shift``    fast    1062        -0.038 ns   0         passed
   ===========  ======  ==========  ==========  ========  ========

The scan-mode models keep the tree below each shift clock driver with
its parasitics and take one divider delay only for the path from
``clk_test`` to the driver (``runs/views.rst``, section 3). On R13, R15
and R16 the largest difference in ``capture`` and ``shift`` is 38 ps at
both corners, against 28 ps on R8. The check prints only the largest
difference, and the ports that give it on R13, R15 and R16 were not
traced. On R8
they were ``rst_core_n`` and ``scan_en``, and every other port of
``capture`` was within 20 ps at slow. The 79 ports of group 0 that the
scan-mode models of release 1.0 clocked late on R7 (section 9) read back
within the tolerance on R8, R13, R15 and R16.

The check also requires antenna data on every signal pin of the LEF, a
gate area on each input and a diffusion area above 0 on each output
(section 2.3). On R16 every mode and corner session found 557 of 557
signal pins with their antenna data, 18 of them inputs with a gate area
of 0. ``make views-cases`` shows the check failing on a LEF with the pin
``link_pause[3]`` removed (``tests/cases/views_pin_removed.sed``) and on
one whose ``scan_en`` and ``scan_out[0]`` lack their antenna lines
(``tests/cases/views_antenna_removed.sed``).

The check also prints, unjudged, each port's slack with the hand-off SDC
against its slack with the project SDC on the same routed database, for
the ports without an exception. The hand-off side is taken without the
common clock path credit, as above. In ``func`` and ``bist`` the two agree
to within 0.001 ns on R16. On the shift clocks the hand-off SDC reads up
to 0.132 ns lower at slow and 0.054 ns lower at fast on R16, and never
higher, because the project SDC's reference registers earn the credit.

The port slack of R13 itself, with the project SDC, is met at every
signal port in every mode and corner (the port tables of
``make views-check`` on R13). The least setup slack is 0.514 ns at slow
(``axis0_tdata[24]``, in ``func`` and ``bist``) and the least hold slack
0.103 ns at fast (``link_pause[9]``, in ``func`` and ``bist``). The
clock ports are left out of these figures, because their slack is that
of the worst path inside the block. The 18 inputs of the register port that
have no load (``reg_addr[1:0]`` and ``reg_wdata[31:16]``) show -21.2 ns
at slow in ``func`` and ``bist``, because no path is timed from them, and
are not a miss. Paths inside the block are not covered by these figures.

6 Resets
========

Each domain has its own reset port, active low, asserted asynchronously
and released through a two-flop synchronizer in each clock sub-tree of
its domain. The release is bounded to one period of the domain at every
synchronizer. The minimum lengths below cover the synchronizers, and
the settle count follows the release before the domain's ports open.

.. table:: Resets

   ==============  ============  ================  =========================  =================
   Port            Domain        Minimum length    Settle count               Edge
   ==============  ============  ================  =========================  =================
   ``rst_core_n``  ``clk_core``  20 ns             32 core cycles             east
   ``rst_link_n``  ``clk_link``  110 ns            8 link cycles              west
   ``rst_reg_n``   ``clk_reg``   80 ns             8 register cycles          south
   ==============  ============  ================  =========================  =================

The clocks keep running through a reset, and the resets may come in any
order. No port accepts a transfer while the logic behind it is in reset:
``link_pause`` is high while the link or core domain is in reset, the
``tvalid`` outputs are low while the core domain is, and ``reg_ack`` is low
while the register domain is. What each reset alone does is given in the
block specification (section 5.3).

In the scan modes ``rst_core_n`` is the scan reset (section 7).

7 Scan test
===========

7.1 Groups and chains
---------------------

Every flip-flop outside the shift clock divider is a scan flip-flop, on
sixteen chains in four groups. Group ``g`` holds chains ``4g`` to ``4g+3``
and shifts on ``clk_shift<g>``, a quarter period after group ``g-1``, so
that not every flip-flop switches on one edge. A lockup latch sits where
a chain passes from one clock sub-tree to another. The chains of R16 are
listed below, as ``scripts/integration_tables.py`` printed them from
R16's ``jerboa_fa.scan.json``. The file in ``handoff/``, which names every
element in shift order, was written by ``make scan-description`` from
R22's routed database and holds chains of 646 to 664 flip-flops.

.. table:: Scan groups of R16

   =======  ================  ==========  ============  ====================  =========
   Group    Clock             Chains      Flip-flops    Chain lengths         Lockups
   =======  ================  ==========  ============  ====================  =========
   0        ``clk_shift0``    0 to 3      2,755         689, 689, 689, 688    8
   1        ``clk_shift1``    4 to 7      2,725         682, 681, 681, 681    8
   2        ``clk_shift2``    8 to 11     2,785         696, 696, 697, 696    10
   3        ``clk_shift3``    12 to 15    2,759         690, 690, 690, 689    8
   =======  ================  ==========  ============  ====================  =========

No chain inverts (scan shift simulation of R13, below). A lockup latch
does not add a shift, so a chain's length is its number of flip-flops.

7.2 Shift protocol
------------------

The tester runs ``clk_test`` at 100 MHz. The divider in the block is held
in reset until ``scan_mode``, passed through a two-flop synchronizer on
``clk_test``, is 1. The shift clocks then rise every 40 ns, group ``g`` at
10 g ns after group 0. ``scan_phase`` is high for the ``clk_test`` period
that starts with the rise of ``clk_shift0``, so the tester finds the phase
from it. The sequence is as follows.

1. Set ``scan_mode`` to 1 and hold ``rst_core_n`` low for at least four
   shift periods (160 ns). Every scanned flip-flop is then in reset, and
   the ports show their reset values.
2. Release ``rst_core_n`` and set ``scan_en`` to 1. Both are taken by a
   flip-flop on ``clk_shift0`` and passed on to the groups in turn, so
   group ``g`` sees them ``g`` quarter periods later.
3. Find the rise of ``clk_shift0`` from ``scan_phase``.
4. Shift. Drive the ``scan_in`` bits of group ``g`` half a shift period
   after the rise of ``clk_shift<g>`` and sample its ``scan_out`` bits
   three quarters of a period after it. A chain of length ``n`` returns a
   bit ``n`` shifts after it was driven.
5. For a capture, set ``scan_en`` to 0 for the capture cycles, and set it
   to 1 again to unload.

``scan_en`` and ``scan_in`` are timed at 50% and ``scan_out`` at 40% of the
shift period against the group's own clock. ``make check-scan-shift-sim``
shifts a random pattern through all sixteen chains of the final netlist
of R16 in this way and finds each chain's described length (16 of 16,
in the sign-off scripts of R16).

8 Memory BIST
=============

The memory BIST tests the sixteen FIFO SRAMs at once with March C- and
is run through the register port. The registers that it uses are listed
below.

.. table:: BIST registers

   ======  ==================  ======  ==========================================================
   Offset  Name                Access  Fields
   ======  ==================  ======  ==========================================================
   0x14    ``BIST_CONTROL``    WO      Bit 0 START
   0x18    ``BIST_STATUS``     RO      Bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits 31:16 fail per chip
   ======  ==================  ======  ==========================================================

The procedure is as follows.

1. Write 1 to ``BIST_CONTROL.START``. The aligner stops releasing lines,
   the merge lanes finish the lines already released, and every link lane
   finishes its packet and holds ``link_pause`` high.
2. Read ``BIST_STATUS`` until DONE is 1. The march itself takes 5,120
   core cycles (44.4 us), and the stop and restart add a few cycles of
   each clock. The read goes through a snapshot, so it takes several
   register cycles.
3. FAIL is 1 when any read differed from the expected word, and bit
   ``16 + i`` names the SRAM of chip ``i``.

After BIST every chip resynchronizes and the aligner acquires, so the
streams start again with line 0 of a new frame. A start while BIST runs,
or while the core domain is in reset, is ignored. DONE is cleared by the
next start and by a core reset. On the final netlist of R16 the sign-off's
``gatesim`` check passed the testbench's ``bist`` and ``bist_late`` tests
in four runs each, and the other ten tests too (the release run on R16,
48 of 48 runs on the final netlist).

9 Open items
============

The following items are open for the chip.

- R16, the layout of release 1.2, passes the release run and
  ``make signoff``'s run on the sustained workload, the sign-off run on
  the shift test of that release, and every project script
  (``runs/signoff.rst``, section 25). Its setup margin at slow is
  +0.304 ns in ``func`` and ``bist``, and its hold margin at fast +0.1077 ns, both over release
  1.1's (R8: +0.298 and +0.098 ns).
- The clock distribution is designed from the floorplan
  (``doc/spec.rst``, sections 9.3 to 9.5), with the ``clk_core`` pin
  where it stands. The shift clocks of R16 carry delay cells ahead of
  each sub-tree multiplexer's shift input, set on R13's and R16's
  extractions, and a few registers carry delay cells ahead of their
  clock pins, so the scan modes' latencies in the views are R16's own, and the chip
  must time the scan modes with them (section 5).
- The kit's extra DRC rules have not run to their end on any layout. On
  R16 the main rules and parts 0, 1, 2, 3 and 5 are clean, and the
  latch-up part 4 was still running at 22,500 s. On R9, whose layout is R8's, the main rules and
  five of the six extra parts are clean, and the latch-up part had not
  finished after 20,400 s (``doc/signoff.rst``).
- The scan-mode models of release 1.0 (R7) clock 79 group 0 ports up to
  0.435 ns late and must not be used. The views of R8 were written by
  the fixed model session and read back within 28 ps in every mode and
  corner (``runs/views.rst``).
- The SPEF views scale the extracted capacitance by 1.12 at slow and 0.88
  at fast, as the sign-off's timing does, because the kit's extraction
  rules hold one corner. Resistance is not scaled.
- The hand-off SDC and the read-back were checked in OpenROAD only. No
  other timer has read them.
- The model's check arcs are scalar, for the slews of section 5.3. The
  correction for the derates is taken for each port as a whole, and in
  the scan modes each port takes the divider delay of the clock that its
  SDC delays name, not of each register behind it.
- The LEF's antenna data gives the gate and diffusion areas behind each
  pin, not the block's own wire from the pin (section 2.3).
- A stricter copy of the kit's antenna deck, which takes a net as
  protected only by a diode, flagged six gates of R8 at ratios of 200.1
  to 220.7 against 200. The route and ECO stages now repair to that
  reading, and the deck reports no item on R13's, R15's or R16's GDS
  (``doc/signoff.rst``).
