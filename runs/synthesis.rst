.. --------------------------------------------------------------------
.. synthesis.rst
.. Cell counts by tag-queue depth and the outline they give
.. --------------------------------------------------------------------

==========================
Synthesis and tag depth
==========================

1 Tag-queue depth
=================

The whole top was synthesized flat with Yosys (``synth -flatten``,
``dfflibmap`` and ``abc`` with the slow Liberty of the kit) at each depth
that the specification accepts, from the RTL of commit 9af73f8. The counts
below include clock gates and wrapper cells and exclude the SRAMs.

.. table:: Cells by depth

   ===========  ======  ==========  ===========
   TAG_DEPTH    Cells   Flip-flops  Clock gates
   ===========  ======  ==========  ===========
   2            26,225  8,448       272
   3            27,850  9,008       288
   4            28,894  9,568       304
   ===========  ======  ==========  ===========

Depth 4 lies nearest 30,000 and is kept. The cells of each unit at depth 4,
from a hierarchical run of the same script, are given below.

.. table:: Cells by unit at depth 4

   ================  ======  ==========  ======
   Unit              Copies  Cells each  Total
   ================  ======  ==========  ======
   Link lane         16      524         8,412
   FIFO reader       16      494         7,847
   Tag queue         16      314         5,024
   Packer            2       1,335       2,670
   Merge lane        2       565         1,130
   Status            1       931         931
   Aligner           1       801         801
   SRAM wrapper      16      38          608
   Register block    1       434         434
   BIST sequencer    1       223         223
   Clock roots       38      5           190
   Domain control    3       33 to 40    106
   Shadows           2       20 and 81   101
   Test clocks       1       19          19
   Top               1       122         122
   Total                                 28,620
   ================  ======  ==========  ======

2 Flow synthesis and outline
============================

The flow's ORFS synthesis of commit 1d405c7 (``make synth``) gives the
figures below, read from ``build/flow/reports/2_floorplan.rpt``. The cell
count is ORFS's own. It includes the 16 SRAMs and 7,905 buffers that the floorplan stage
removes before placement.

.. table:: Flow synthesis

   ======================================  ===================
   Figure                                  Value
   ======================================  ===================
   Cells, ORFS synthesis                   42,846
   Buffers removed at the floorplan        7,905
   Standard-cell area, as synthesized      765,252 um2
   Standard-cell area, scan twins counted  918,939 um2
   SRAM area (16 macros)                   2,410,402 um2
   Core at 52% and 1.5 : 1                 3101.28 x 2067.66 um
   Utilization with scan twins             51.92%
   ======================================  ===================

The outline follows from the cells with scan twins and the SRAMs at 52%
and an aspect ratio of 1.5, rounded to the row and site grid.

3 Synthesis of the final RTL
============================

The RTL of commit 7ccb6c0, with the acquisition floor after BIST and the
scan groups of the final stitching, was synthesized by the same flow into
``build/flow2`` (``make gds FLOW_DIR=build/flow2``). These are the figures
to hold at RTL freeze, from its ``2_floorplan.rpt`` and ORFS's
``synth_stat.txt``.

.. table:: Final synthesis

   ======================================  ===================
   Figure                                  Value
   ======================================  ===================
   Cells, ORFS synthesis                   42,621
   Buffers removed at the floorplan        7,884
   Standard-cell area, as synthesized      764,002 um2
   Standard-cell area, scan twins counted  917,936 um2
   SRAM area (16 macros)                   2,410,402 um2
   Core at 52% and 1.5 : 1                 3096.00 x 2063.88 um
   Die, with the margins of the grid       3116.16 x 2086.56 um
   Utilization with scan twins             52.09%
   ======================================  ===================

The core area that 52% gives is (917,936 + 2,410,402) / 0.52, which is
6,400,650 um2, or 3,098.5 x 2,065.7 um at 1.5 : 1 before rounding to the
row and site grid.


4 Synthesis after the read path change
======================================

The RTL of commit e6d5adf (OR gather of the read data, registered key
compare in the readers, registered aligner inputs) was synthesized with
``make synth`` into ``build/synth``, and its parent b3c1207 the same way
from an exported copy. Both were also run through a plain flat Yosys
script like that of section 1 (``synth -flatten``, ``dfflibmap`` and
``abc`` with the slow Liberty), which counts without the SRAMs. The
figures below are read from ORFS's ``synth_stat.txt`` and the Yosys
``stat`` output.

.. table:: Synthesis before and after the read path change

   ======================================  ==========  ==========  =========
   Figure                                  b3c1207     e6d5adf     Change
   ======================================  ==========  ==========  =========
   Cells, ORFS synthesis, with SRAMs       42,621      42,187      -434
   Flip-flops, ORFS synthesis              10,618      11,036      +418
   Cell area, ORFS synthesis, no SRAMs     814,999     827,391     +12,392
   Cells, flat Yosys, no SRAMs             30,205      29,980      -225
   ======================================  ==========  ==========  =========

The flat count of b3c1207 is 1,311 cells above the 28,894 of section 1,
which was taken from the older RTL of commit 9af73f8. The change removes
the two eight-way selects and their select buffers and adds about 26
flip-flops to each reader and 66 to the aligner. With the scan twins
(14.5 um2 more for each flip-flop) the cell area grows by about
18,500 um2, which would move the utilization of the frozen outline from
52.09% to about 52.38%. That figure is an estimate from synthesis, since
the floorplan stage was not run on this netlist.
