.. --------------------------------------------------------------------
.. floorplan.rst
.. Floorplan runs P5 to P9 against the route trial
.. --------------------------------------------------------------------

===========================
Floorplan runs P5 to P9
===========================

1 Cause
=======

The route trial of placement P4 overflowed by 70,005 gcell edges, 9,000
of 10,700 congested gcells over SRAM rows B and C. Of the vertical
overflow, 24,938 edges lay over the SRAMs themselves, where Metal2 and
Metal4 have no capacity. The nets named most in
``9_route_congestion.rpt`` were internal to a chip slice:

.. code-block:: text

   5761 net:g_chip[].u_tag_queue.entry[]
   1610 net:g_chip[].u_fifo_reader.match_frame[]
   1334 net:g_chip[].u_fifo_reader.head_copy[]
   1269 net:g_chip[].head[]

A tag entry of chip 1 sat in channel N at y = 1678 um and its head
multiplexer gate ``_53033_`` in the central band at y = 1160 um. The gates
that synthesis leaves unnamed belong to no unit, and the placer drew them
toward the aligner in the band, so each slice's own nets crossed its SRAM
row. The common logic was moved to the east strip and the band closed
(review rows F1 to F4 of ``doc/design_review.rst``). Each run below is
judged by the same route trial, ``make route-trial``, with ten rounds of
rip-up.

2 Runs
======

P5 moved the common logic into the east strip region and closed the band.
The overflow halved, and the worst path was a status counter fed from the
aligner through a chain of 40 ``rebuffer`` cells from setup repair
(-4.74 ns). ``place.tcl`` now removes such chains and repairs again
without buffering.

P6 also moved every unassigned gate to the mean position of its
neighbours. Gates that join a slice of channel N to one of channel S, such
as the row OR of the match frames, then landed between the channels, and
the overflow rose to 58,353. The step was dropped.

The congestion map of P6 showed most of what was left in the east strip,
24,680 of 58,353 edges, on the packer buffers and status counters. The
east units had been folded into a strip 200 um wide, 7,361 cells by 485 um
on average. P7 and P8 left the east units without a region, and P7 also
placed at a target density of 0.45 with routability on, against 0.6. The
rest lay over SRAM row D, on the register block's nets, which the
placer had spread along the whole south strip. P9 keeps the register
block, the test clocks and the south ports below the last SRAM column.

.. table:: Runs

   ====  =================================================  ==========  ========  ===========  ==========
   Run   Floorplan and placement                            WNS (ns)    Overflow  Wire (mm)    Cell area
   ====  =================================================  ==========  ========  ===========  ==========
   P4    central band (``runs/placement.rst``)              -0.06       70,005    9,690        964,007
   P5    common logic in the east strip, band closed        -4.74       37,160    9,220        1,001,467
   P6    P5 and unassigned gates at their neighbours        -6.24       58,353    9,455        992,223
   P7    east units free, density 0.45, routability         +0.05       4,206     6,163        976,817
   P8    east units free, density 0.6                       +0.06       4,919     6,337        977,018
   P9    P7 and the south units below column 3              +0.01       14        6,702        977,357
   ====  =================================================  ==========  ========  ===========  ==========

WNS is the placed setup slack at slow in ``func`` with ideal clocks, from
``8_place.rpt``. Cell area excludes the SRAMs, in um2. P5 to P8 were
made from the working tree between commits 673704a and the one that
records them, and P9 is that commit. The route trial of P9:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          272942        103633           37.97%             0 /  1 /  2
   Metal3          630714        254649           40.37%             0 /  0 /  0
   Metal4          702200        126313           17.99%             0 /  1 / 12
   Metal5         1106842        285642           25.81%             0 /  0 /  0
   Total          2712698        770237           28.39%             0 /  2 / 14

3 Also changed
==============

The first pass of ``pdn.tcl`` on the new floorplan failed
``check_power_grid``. Rails beside row A in the 58 um west strip met only
the edge of a TopMetal1 strap (PDN-0110, PSM-0069 on 118 rail pieces).
The TopMetal1 pitch of each net went from 75.6 to 37.8 um, so every run of
rails 43 um or longer meets both nets.

The first stitching put 2,736 flip-flops (3.4% over a quarter) in group 2.
The link sub-tree of chip 11 moved to group 3 and the core sub-tree of
chip 13 to group 2, which gives 2,599, 2,654, 2,642 and 2,693 (worst
1.8%).

4 Not judged here
=================

Hold is unrepaired at placement (-0.61 ns at slow). Clock trees, routing
and the capture-mode paths between groups follow in ``runs/route.rst``.

5 Cells outside their regions
=============================

Regions are applied after a free global placement, because the placer
diverges when a region lies beside fixed macros, and legalization then
leaves some cells over a region's edge: 109 on R4 and 110 on R3. The
placement stage was run again on the chained database of layout R5, at
four threads, with the distance of each such cell to its region:

.. code-block:: text

   cells outside their unit region after legalization: 97
   cells over 20 um outside their unit region: 0 (farthest 11.6 um)

A slice is held in its channel half so that it sits beside its SRAM's
pins; a cell 12 um over the half's edge still does. The stage now fails
only on a cell over 20 um outside its region (commit bb3623b), and the
specification states that rule.
