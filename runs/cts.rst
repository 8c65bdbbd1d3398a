.. --------------------------------------------------------------------
.. cts.rst
.. Clock tree runs C1 to C6 on placement P9
.. --------------------------------------------------------------------

=========================
Clock tree runs C1 to C6
=========================

1 Setup
=======

Each run is ``flow/cts.tcl`` on the placed database of P9: the tree
builder, the clock pins moved up the tree, the constraints read again for
the port budgets, setup and hold repair and legalization. Slack is read
by the stage itself with placement parasitics and both corners loaded,
scan mode free. Insertion is the late arrival at each register's clock
pin at slow in ``func``, with the 5% derate, measured by the clock tree
script of ``doc/signoff.rst`` on the stage's database with placement
parasitics.

2 Runs
======

C1 stopped in the tree builder, which finds no physical cell for its
dummy loads on this kit:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_1.

The dummy loads are left out since. C2 then did not finish reading the
constraints after the tree. OpenROAD sat for 17 minutes in
``sta::ExceptionFromTo::to_string``, sorting the 10,588 pins of the
flow's own false path to the scan data pins once for every path tag that
the SDC's mean clock arrival reads. The flow now adds that cut only at the
last reading of a session.

C3 built the tree with the levels below the clock gates balanced, and
gave the east port registers 4.13 ns of insertion: 1.05 ns from the
``clk_core`` pin to the trunk's root at the middle of the core, four
binary levels to the row multiplexer, 0.79 ns in the multiplexer, seven
levels in the row tree and three more behind the packer's port gate. The
stream outputs missed by 2.09 ns.

C4 dropped the level balancing, spaced the trunk buffers 200 um apart and
moved the two row multiplexers up the trunk. The stream outputs then
missed by 0.34 ns, but hold repair had put three delay cells on a setup
path of the aligner (-1.54 ns). Within one slice's core sub-tree the
arrivals spread over 1.1 ns, since each clock gate starts a tree of its
own below its neighbours.

C5 moves every clock gate up by the depth of its own tree and one level,
and repairs hold without breaking setup. It is the run that was routed.
C6 spaced the trunk buffers 500 um apart and kept the gates below the
root nets. It was made for comparison and not routed.

.. table:: Runs

   ====  =============================================  ========  ========  ==========  ==========  ===========
   Run   Tree                                           WNS (ns)  Hold      Latest      Mean        Hold cells
                                                                  (ns)      (ns)        (ns)
   ====  =============================================  ========  ========  ==========  ==========  ===========
   C3    levels balanced, buffers 100 um apart          -2.09     -0.02     \-          \-          886
   C4    no balancing, 200 um, rows early               -1.54     +0.04     3.92        2.89        980
   C5    C4 and clock gates early                       -0.64     +0.03     3.79        2.75        1,568
   C6    C5, 500 um, gates below the root               -0.31     -0.03     3.79        2.70        1,651
   ====  =============================================  ========  ========  ==========  ==========  ===========

WNS and hold are the worst at either corner after repair, from
``9_cts.rpt``. C3's hold is from a separate session. Latest and mean are
the ``clk_core`` insertion. C3 to C6 were made from the working tree
after commit 0661e45.

3 Insertion of C5 by sub-tree
=============================

The ``clk_core`` arrivals of C5 at slow, with the derate, are listed below
for each sub-tree, in ns.

.. code-block:: text

   sub-tree                  sinks   earliest   mean    latest
   g_row[0].u_row_root         733     1.718    2.169    2.585
   g_row[1].u_row_root         733     1.986    2.389    2.797
   g_chip[7].u_core_root       215     2.332    2.585    2.932
   g_chip[0].u_core_root       215     2.351    2.603    2.953
   g_chip[3].u_core_root       214     2.556    2.744    3.132
   g_chip[10].u_core_root      215     2.682    2.877    3.267
   u_mbist_root                 97     2.799    2.862    2.982
   g_chip[12].u_core_root      215     2.797    3.089    3.558
   g_chip[8].u_core_root       215     3.068    3.250    3.627
   u_core_common_root          478     3.224    3.421    3.787

The trunk reaches the multiplexers between 1.67 and 2.20 ns after the
pin. From the pin it runs 1.5 mm west to a root buffer at the middle of
the core (1.05 ns), then through four binary levels placed within 250 um
of each other (0.54 ns), and for the south channel across the rows B and
C (0.38 ns more). The multiplexers add 0.25 to 0.69 ns, the most where
the moved SRAM and gate pins load them. The common sub-tree's multiplexer
was legalized in the spine, 1.5 mm from the east units that it clocks.

4 Open
======

The core insertion (3.79 ns against 3.0) and the skew within each shift
group (0.92 to 1.33 ns on C4, against 0.6) are missed, and the stream
outputs miss their budget by 0.64 ns. The tree builder balances each net
on its own and not the sub-trees against each other, so the fix needs a
trunk of the project's own, the common multiplexer held beside its
registers and the sub-trees padded to one target. These are listed in
``signoff/pending``.
