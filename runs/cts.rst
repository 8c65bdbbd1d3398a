.. --------------------------------------------------------------------
.. cts.rst
.. Clock tree runs C1 to C18
.. --------------------------------------------------------------------

==========================
Clock tree runs C1 to C18
==========================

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

4 Open after C6
===============

The core insertion (3.79 ns against 3.0) and the skew within each shift
group (0.92 to 1.33 ns on C4, against 0.6) are missed, and the stream
outputs miss their budget by 0.64 ns. The tree builder balances each net
on its own and not the sub-trees against each other, so the fix needs a
trunk of the project's own, the common multiplexer held beside its
registers and the sub-trees padded to one target. These are listed in
``signoff/pending``.

5 Runs C7 to C16
================

C7 to C16 are ``flow/cts.tcl`` on the placed database of the flow at
commit 67b36e4 with the lockup latches at their next flip-flop, from the
working tree between commits 97b05a0 and 99b686c. Insertion and skew are
from ``scripts/clock_tree.tcl`` at slow with placement parasitics, which
take the platform's clock wire estimate in every run.

C7 was the committed stage. Its shift mode constraints stopped:

.. code-block:: text

   Error: jerboa_fa.shift.sdc, 16 no shift clock driver found behind g_chip[0].u_link_root

The group 0 shift clock driver had been cloned during the tree stage
(``clone_1_u_test_clocks.g_shift[0].u_driver.g_cell.u_cell``). The clone's
output carries no generated clock, so eight sub-trees had no shift clock
at all. No SRAM clock pin had moved up the tree either, since every net
above already drove eight loads.

C8 moved each multiplexer to the centre of its loads and kept repair from
cloning gates. C9 let the tree builder count the insertion delay below
clock gates and SRAMs, which raised the mean insertion to 3.42 ns. C10
moved pins past full nets and left the fanout to the split. A multiplexer
drove 0.17 pF in 0.89 ns, so C11 put a buf_16 after each multiplexer and
each clock input (0.36 ns), and put the clone's loads back on the driver,
where one buf_8 then drove eight multiplexers across the core in 2.21 ns.
C12 made the clone a buffer behind the driver, and C13, the flow of commit
07a2ea6, also gave the divider's data loads their own buffer and upsized
the drivers.

The spread inside a slice's sub-tree was then 2.49 to 3.02 ns, with every
gated register two levels below its neighbours. C14 inserts the root
buffers before the pins are moved, so each clock gate reaches the root
buffer's net, and the spread fell to about 0.1 ns. C15 holds the
multiplexers during the tree builder, which had moved chip 13's 450 um
toward the trunk. This also ended the cloning. C16 adds delay cells ahead
of the early multiplexers' shift inputs (37 in three rounds), which bring
the sub-trees of each group to one mean shift arrival, and estimates the
clock nets on Metal4 and Metal5, where they are now routed. C16 is the
stage of commit 99b686c.

.. table:: Runs C7 to C16

   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========
   Run   Change                               WNS (ns)  Hold      Latest      Mean        Shift skew   Hold cells
                                                        (ns)      (ns)        (ns)        (ns)
   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========
   C7    stage of commit 67b36e4              -0.63     +0.02     4.02        2.75        \-           1,624
   C8    multiplexers to their loads          -0.63     +0.02     4.03        2.75        \-           1,541
   C9    C8, insertion delay counted          -0.71     +0.02     4.12        3.42        \-           1,218
   C10   C8, pins past full nets              -0.44     +0.03     4.14        2.83        \-           875
   C11   C10, root buffers, clone merged      -1.83     -0.02     3.85        2.76        0.99 - 1.13  805
   C12   C10, clone as a branch buffer        -1.55     +0.03     \-          \-          \-           804
   C13   C12, divider buffer, large drivers   -0.88     +0.00     3.85        2.76        0.99 - 1.09  803
   C14   C13, root buffers first              -0.39     +0.03     3.75        2.84        0.59 - 0.94  1,209
   C15   C14, multiplexers held               -0.26     +0.02     3.26        2.74        0.55 - 0.80  1,094
   C16   C15, shift balance, Metal4 and 5     -0.004    +0.03     3.26        2.74        0.39 - 0.64  794
   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========

WNS and hold are the stage's own worst at either corner after repair.
Shift skew is the least and the most over the four groups. Latest and mean
are the ``clk_core`` insertion. The shift skew of C7 to C10 could not be
read, because the shift constraints stopped or eight sub-trees had no
shift clock. C12 was not measured by the script.

6 Open after C16
================

Core insertion is 3.26 ns against 3.0 on the estimate, at the common
sub-tree and the north slices, whose trunk branch is about 0.35 ns later
than the south one. The group 1 skew is 0.64 ns against 0.6. The routed
figures of the layout built with C16 are in ``signoff.rst``.

7 Runs C17 and C18
==================

C17 and C18 are the clock tree stages of the global route trials G2 and
G3 (``route.rst``, section 7). They start from the placement of G1: R3's
stitched placement placed again with the fitted layer RC, the fanout limit
of 8 and 20% repair margin. C17 moves tree buffers beside their loads
where legalization had put them across an SRAM row (53) and gives far
loads of spread tree nets a buffer of their own (80). C18 brings the shift
sub-trees of all four groups to one insertion from their edges, with 116
delay cells in six rounds. Figures are read as for the runs above; the
fast-corner figures of C18 are in ``build/scripts_c18`` of the run.

.. table:: Runs C17 and C18

   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========
   Run   Change                               WNS (ns)  Hold      Latest      Mean        Shift skew   Hold cells
                                                        (ns)      (ns)        (ns)        (ns)
   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========
   C17   C16, fitted RC, buffers by loads     +0.052    +0.03     3.53        2.86        0.55 - 0.98  932
   C18   C17, groups to one insertion         +0.075    +0.03     3.53        2.86        0.55 - 0.88  939
   ====  ===================================  ========  ========  ==========  ==========  ===========  ===========

With the fitted RC the latest ``clk_core`` insertion reads 3.53 ns at the
aligner's ``release_missing`` registers against 3.0, and the east port
registers 2.25 ns on the mean against the plan's 2.0. C18's shift groups
end 5.41 to 5.46 ns after their edges on the mean at slow, where C17's
ran from 3.96 to 5.46 ns, but the skew inside groups 1 to 3 is still over
0.6 ns. C18 is the stage of commit 74c4756.

8 Open after C18
================

On the routed R4 the latest ``clk_core`` insertion is 4.30 ns, at the
aligner's ``release_enable`` registers: their leaf buffers were moved
beside them, and the buffer above them, ``clksplit_0`` (``buf_8``), then
drove 0.80 pF to those leaves in 1.42 ns (``signoff.rst``, section 3).
The same rule left out ``max_length`` buffers, the tree builder's
long-wire buffers, one of which clocks the group 0 scan enable and reset
stages (448 ps of slew at typical).

One trial, C19, was made on R4's placement from uncommitted work: the
load rule also covers ``max_length`` buffers, and tree buffer loads over
300 um from their driver take a ``buf_16`` of their own beside the driver
(104 buffers). With placement parasitics it read 3.55 ns latest and 2.88
ns mean insertion at slow (at the BIST sequencer's reset synchronizer),
and shift skew from 0.59 to 0.80 ns, against 3.53, 2.86 and 0.55 to 0.88
ns for C18. The estimate does not show the routed cost that the change
is meant to remove, and C19 was not routed, so the change is not in the
flow.

9 Trials C20 to C23 on R4's placement
=====================================

The four trials ran the clock tree stage on R4's netlist, with the
placement stage run again at the sign-off's RC corners (1.12 times the
fitted capacitance at slow, 0.88 at fast), at four or eight threads from
uncommitted work that then became commits 3203de4, e65425e and a8df40c.
The insertion and skew figures are those of ``scripts/clock_tree.tcl`` on
the stage's database with placement parasitics at slow, so they are
estimates.

- C20 clones a clock gate whose loads spread over 400 um, one copy for
  each cluster of loads within 300 um (22 gates, 66 copies), and lets the
  load rule move the tree builder's ``max_length`` buffers.
- C21 adds eight-load copies of the stream port gates, moved up to the
  row multiplexer's net.
- C22 hangs the port gate copies and the ungated port registers on
  ``buf_16`` branches of eight loads from the row multiplexer's net.
- C23 puts that branch behind a copy of the row multiplexer, whose shift
  input the shift clock balance delays like any sub-tree root.

The aligner's descriptor registers no longer set the latest arrival. In
C21 the port gates on the multiplexer's net made the net split, and the
ungated ``axis1_tvalid`` register went behind the split buffer:

.. code-block:: text

   0.78    1.00 ^ g_row[1].u_row_root.u_clock_mux.u_cell/X (sg13g2_mux2_2)
   0.47    1.47 ^ clksplit_3/X (sg13g2_buf_8)
  -0.49   slack (VIOLATED)

In C22 the port registers also took the shift clock early, which spread
shift groups 0 and 3 to 1.35 and 1.31 ns. C23 keeps the early functional
branch and brings the shift side back to its group.

.. table:: Trials C20 to C23, clock tree stage

   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========
   Run   WNS (ns)  Hold      Latest      Mean        East port    Shift skew, groups 0 to 3 (ns)   Hold cells
                   (ns)      (ns)        (ns)        mean (ns)
   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========
   C20   +0.047    +0.031    3.46        2.85        2.29         0.46, 0.60, 0.57, 0.38           989
   C21   -0.493    +0.036    3.22        2.86        2.04         not run                          1,040
   C22   -0.020    +0.036    3.22        2.86        1.76         1.35, 0.65, 0.48, 1.31           1,064
   C23   +0.056    +0.036    3.24        2.68        1.74         0.45, 0.66, 0.60, 0.54           1,016
   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========

The latest ``clk_core`` pin in C21 to C23 is the BIST sequencer's reset
synchronizer (``u_mbist_root.u_reset_sync.u_stage2``), which hangs on a
buffer of its own beside it (``clklocal_17``) at the end of the longest
trunk branch. The review of these changes (``doc/design_review.rst``,
row C1) found that C22 and C23 took a register behind a port gate copy
as ungated when a tree buffer stood between the two, so that 142 stream
registers lost their gate. Commit 1952dcd follows the clock path through
buffers and makes the stage stop when any register's gate or multiplexer
differs from the one before the tree. The clock stage of layout R5 is
C23 with that fix.

10 Trials C24 and C25 on R5's placement
=======================================

Two more trials ran the clock tree stage on the placement of layout R5
(the RTL of commit e6d5adf), at four threads, from uncommitted work that
became commit f57eb69. R5's own clock stage is that of commit 1952dcd.

- C24 connects the registers below each stream port gate copy to the
  copy's output and takes them off the tree buffers that the tree builder
  had put there (142 pins), since they trailed the ungated port registers
  of the same branch by those buffers.
- C25 adds to C24 that a buffer beside the far loads of a spread tree net
  takes the net above the tree buffer, where that net has fewer than eight
  loads. On R5's stage such loads were the latest of their sub-trees, as
  in group 0, where the merge lane's read requests sit beside the readers:

.. code-block:: text

   0.40    6.00 ^ clkbuf_5_11__f_g_row[0].row_clock/X (sg13g2_buf_16)
   0.51    6.51 ^ clklocal_19/X (sg13g2_buf_8)
   0.00    6.51 ^ g_row[0].u_merge_lane.read_request[2]$_DFF_PN0_/CLK

.. table:: Clock tree stage on R5's placement (placement estimates, slow)

   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========
   Run   WNS (ns)  Hold      Latest      Mean        East port    Shift skew, groups 0 to 3 (ns)   Hold cells
                   (ns)      (ns)        (ns)        mean (ns)
   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========
   R5    -0.074    +0.039    3.51        2.71        1.98         1.43, 0.69, 0.50, 0.97           925
   C24   -0.074    +0.043    3.51        2.71        1.78         1.20, 0.69, 0.50, 0.74           920
   C25   +0.068    +0.037    3.63        2.72        1.78         1.20, 0.58, 0.65, 0.59           899
   ====  ========  ========  ==========  ==========  ===========  ===============================  ===========

The latest ``clk_core`` pin is now in the aligner (``release_drop[0]``):
the trunk reaches the aligner's multiplexer at 2.1 to 2.3 ns, balanced
with the slices 3 mm west, and the sub-tree below it has five levels, one
of them the split of the root net, which the lifted SRAM and gate pins
push over eight loads. Group 0 keeps its skew from the row 0 sub-tree,
whose registers run from the ungated port registers (earliest) to the
read request registers beside the readers. C25 is the clock stage of
layout R6.

11 Open after R5
================

On the routed R5 (``signoff.rst``, section 1) the latest ``clk_core`` pin
is the aligner's ``release_missing[3]`` at 4.27 ns. A copy of the
aligner's descriptor gate, placed at the merge lane that its registers
feed, had its clock pin moved up to a split buffer under the root of the
core common sub-tree, 0.67 pF of wire away. The far-load rule then put a
buffer beside the copy, and that buffer took 0.99 ns:

.. code-block:: text

   0.29    2.72 ^ clksplit_160/X (sg13g2_buf_8)
   0.99    3.71 ^ clklocal_70/X (sg13g2_buf_8)
   0.24    3.95 ^ u_aligner.u_descriptor_gate.u_cell_copy1/GCLK (sg13g2_slgcp_1)

Trial C26 ran the clock stage on R5's placement, at four threads, with a
gate moved up only to nets whose driver stands within 300 um of it. The
gates left lower took their registers late instead, and every group
spread wider, so the change was dropped:

.. table:: Trial C26 against R5's clock stage (placement estimates, slow)

   ====  ========  ==========  ==========  ===========  ===============================
   Run   WNS (ns)  Latest      Mean        East port    Shift skew, groups 0 to 3 (ns)
                   (ns)        (ns)        mean (ns)
   ====  ========  ==========  ==========  ===========  ===============================
   R5    -0.074    3.51        2.71        1.98         1.43, 0.69, 0.50, 0.97
   C26   -0.084    3.79        2.77        1.78         1.21, 1.11, 1.25, 1.28
   ====  ========  ==========  ==========  ===========  ===============================

The estimate of the clock stage also read 3.51 ns where the routed
layout reads 4.27 ns, so the latest pin is not found before routing. A
balanced tree from each gate copy, built by the tree builder with the
copy as a sink of the sub-tree root, has not been tried.

12 Trial C27 on R7's placement
==============================

On trial E7 (``route.rst``, section 17) six stream outputs missed setup
by up to 0.048 ns. The copy of the row multiplexer that starts the east
port branch is a ``mux2_2`` beside the row's own multiplexer, and it
drove the whole branch to the east edge:

.. code-block:: text

   0.7751   1.0171 ^ g_row[1].u_row_root.u_clock_mux.u_cell_port/X (sg13g2_mux2_2)  190 fF

Trial C27 puts a ``buf_16`` beside the copy to drive the branch. It ran
the clock tree stage on the placement of layout R7 (commit 213409c), at
four threads, from uncommitted work that became the commit recording
it. The figures below are those of ``scripts/clock_tree.tcl`` with
placement parasitics at slow, against R7's own clock stage read the same
way.

.. table:: Trial C27 against R7's clock stage (placement estimates, slow)

   ====  ==========  ==========  ===========  ===============================
   Run   WNS (ns)    Latest      East port    Shift skew, groups 0 to 3 (ns)
                     (ns)        mean (ns)
   ====  ==========  ==========  ===========  ===============================
   R7    -0.422      3.535       1.720        0.871, 0.578, 0.448, 0.892
   C27   -0.457      3.537       1.551        0.793, 0.578, 0.448, 0.887
   ====  ==========  ==========  ===========  ===============================

The east port registers come 0.17 ns earlier, within 0.05 ns of the
plan's 1.5 ns, and the rest of the tree is unchanged. The global route
stage was then run on C27's clock tree at four threads (1,975 s). Its
least stream output slack at slow was +0.225 ns, against +0.107 ns in
R7's own global route stage, and its worst setup -0.874 ns against -1.352
ns, both at the ``link_pause`` register of chip 1. C27 was not routed in
detail; it is in the clock stage from its commit on, after layout R7.

13 Clock arrivals on the routed R8
==================================

The clock tree script reads only the earliest, mean and latest pin, so
the arrivals of every register on R8 were listed in an OpenROAD session
on ``build/flow/final.odb`` of the R8 clone, with the slow SPEF and the
``func`` constraints, read as the script reads them (latest arrival with
the late derate). The session walked each clock pin up the tree to the
port. It is not committed. The 16 ``B_BIST_CLK`` pins were left out, so
5,898 of the script's 5,914 pins were read.

13.1 Spread
-----------

1,852 pins lie over the limit of 3.0 ns, and 469 over 3.5 ns, so the
miss is not a few late pins. The table below gives them by unit.

.. table:: ``clk_core`` pins of R8 over 3.0 ns at slow, by unit

   ========================================  ==============  ====================
   Unit                                      Over 3.0 ns     Mean (ns)
   ========================================  ==============  ====================
   Slices of chips 1 to 3                    714 of 717      3.29 to 3.58
   Slices of chips 4 to 7                    938 of 956      3.04 to 3.17
   Slices of chips 0 and 8 to 15             0 of 2,151      2.64 to 2.89
   Aligner                                   72
   Status registers                          68
   Core shadow registers                     39
   BIST unit and its reset synchronizer      18
   Other                                     3
   ========================================  ==============  ====================

13.2 Trunk to the sub-tree multiplexers
---------------------------------------

The ``clk_core`` port stands on the east edge (3,094 um, 1,104 um), and
the trunk that the tree builder made to the sub-tree multiplexers is not
balanced. Its arrivals at the multiplexers' ``A0`` inputs spread by
0.85 ns. The slices with the late trunk are the slices with the late
registers.

.. table:: Arrival at the sub-tree multiplexer inputs on R8 (slow, ``func``)

   ===================================  ==================
   Sub-tree multiplexer                 ``A0`` arrival (ns)
   ===================================  ==================
   Rows 0 and 1 (lifted, section 4)     0.33 to 0.37
   Core common, BIST                    1.53, 1.58
   Chips 10 to 15                       1.53 to 1.63
   Chips 8 and 9                        1.73
   Chip 0                               1.95
   Chips 4 to 7                         2.04 to 2.08
   Chips 1 to 3                         2.35 to 2.38
   ===================================  ==================

Chip 13's multiplexer hangs on the trunk's first-level buffer through a
far-load buffer beside it. Chip 3's hangs on a second-level buffer 300
um west of it and 600 um south, through a far-load buffer, and its root
buffer's net is split once more for fanout:

.. code-block:: text

   chip 13  clkroot_38 < wire10540 < clkbuf_0_clk_core < clkbuf_1_0_0_clk_core < clklocal_0 < mux
   chip 3   clkroot_38 < wire10540 < clkbuf_0_clk_core < clkbuf_1_0_0_clk_core < clkbuf_2_1__f_clk_core
            < clklocal_8 < mux < clkroot_18 < clksplit_137

Below the multiplexers the slices take 0.8 to 1.0 ns. A trunk that
reached every slice multiplexer by 1.6 ns would bring the slices under
about 2.9 ns.

13.3 Aligner and BIST unit
--------------------------

The aligner and BIST multiplexers are reached early (1.53 and 1.58 ns),
and their sub-trees take 2.0 to 2.2 ns more. Their long nets carry most
of it. On the path to the latest pin, ``u_aligner.status_held[12]``, a
buffer drives 0.68 pF, and the leaf buffer at its far end switches 0.89 ns
after it:

.. code-block:: text

   Cap     Slew    Delay     Time
   0.734   0.095   0.169    1.743 ^ clkroot_34/X (sg13g2_buf_16)
   0.127   0.123   0.294    2.038 ^ clksplit_159/X (sg13g2_buf_8)
   0.365   0.168   0.222    2.260 ^ clkbuf_0_core_common_clock/X (sg13g2_buf_16)
   0.677   0.103   0.253    2.512 ^ clkbuf_3_3_0_core_common_clock/X (sg13g2_buf_16)
   0.023   0.079   0.892    3.404 ^ clkbuf_leaf_13_core_common_clock/X (sg13g2_buf_16)

The net of ``clkbuf_3_3_0_core_common_clock`` has 0.524 pF of wire and
2.3 kohm of resistance in the slow SPEF for its six loads. The BIST
stop synchronizer's bits sit behind ``clkbuf_2_3_0_mbist_clock``, which
drives 0.957 pF (``signoff.rst``, section 18).

13.4 Shift groups
-----------------

The same listing in ``capture`` at slow gives each group's arrivals in
steps of 0.25 ns. In group 0, 18 pins (the BIST stop synchronizer and the
BIST reset synchronizer) lie at 6.3 to 7.0 ns, and all but seven of the
other 2,746 between 5.25 and 6.25 ns. Groups 1 to 3 spread over about 1 ns without such a
tail, since sub-trees with early and late slices share each group. No
single branch sets their skew.

13.5 Not tried
--------------

A trunk from the ``clk_core`` port built by hand, with buffers placed
along the central channel and the multiplexer inputs taken at equal
depth, and a split of the heavily loaded sub-tree nets by load cluster,
were not tried. Neither was run on a placement, so their effect is not
measured.

14 Clock tree picture of R9
===========================

``make clock-image -o cts`` drew the picture below from R9's clock tree
stage (``9_cts.odb``, before routing), so each net is a line from its
driver to each load. The nets are classed by tracing the netlist from
the ``clk_core`` port and from each shift clock driver through buffers,
inverters and delay cells to the sub-tree multiplexers, and the names of
the tree's buffers are not read. The trace found the nets below.

.. table:: Clock nets traced on R9's clock tree stage

   ===============  ====  ===================  ================
   Tree             Nets  Multiplexer inputs   Other clock pins
   ===============  ====  ===================  ================
   clk_core trunk   24    22 ``A0``            0
   Shift clock 0    33    10 ``A1``            2
   Shift clock 1    40    9 ``A1``             2
   Shift clock 2    53    11 ``A1``            2
   Shift clock 3    59    10 ``A1``            2
   ===============  ====  ===================  ================

The other clock pins of each shift clock are its group's scan enable and
test reset stages. Below the 40 multiplexers the sub-trees reach 11,122
clock pins through buffers and clock gates.

.. figure:: clock_tree_r9.png

   Clock trunks of R9 over the floorplan. The squares mark the sub-tree
   multiplexers, the ``clk_core`` port and the four shift clock drivers.

The trunk runs west along the central band. The multiplexers of chips 1
to 7 hang six buffers below the port and those of chips 0 and 8 to 15
five, which fits the late slices of section 13.1. The shift clock
drivers of groups 1 to 3 stand in channel S, 800 to 1,650 um (along x
and y) from the divider in the south strip. The wire from the divider to
the drivers is not drawn.

15 Designed distribution, trials C30 to C35
===========================================

The clock stage now builds the ``clk_core`` trunk and the shift clock
trees itself, from lines that it reads from the SRAM field (``doc/spec.rst``,
sections 9.3 to 9.5), and gives the tree builder only the nets below the
multiplexers and clock gates. Each trial ran the clock stage on the
placement of layout R9 (``build/flow/8_place.odb`` of R9), at eight
threads for C30 to C33 and four for C34 and C35, from uncommitted work
that became commits 812a0d3 (C33) and 74af7b3 (C35). The figures are
those of ``make check-clock-tree`` on each stage's database with
parasitics estimated from placement, against R9's own clock stage read
the same way.

.. table:: Clock stage trials on R9's placement (placement estimates)

   =====  ===========  =============================  =============================
   Run    Latest slow  Shift skew at slow,            Shift skew at fast,
          (ns)         groups 0 to 3 (ns)             groups 0 to 3 (ns)
   =====  ===========  =============================  =============================
   R9     3.707        0.840, 0.837, 0.671, 0.631     0.924, 0.654, 0.531, 0.532
   C30    3.228        0.736, 0.367, 0.498, 0.537     0.730 (group 0)
   C31    3.110        0.736, 0.452, 0.429, 0.477     0.676, 0.347, 0.489, 0.363
   C32    2.979        0.507, 0.352, 0.374, 0.499     0.437, 0.276, 0.442, 0.289
   C33    2.976        0.572, 0.539, 0.492, 0.636     0.385, 0.371, 0.531, 0.271
   C34    2.795        0.572, 0.539, 0.492, 0.636     0.385, 0.371, 0.531, 0.271
   C35    2.722        0.615, 0.532, 0.491, 0.547     0.459, 0.377, 0.492, 0.295
   =====  ===========  =============================  =============================

The trials changed the stage as follows.

- C30 built the trunk of ``sg13g2_buf_16`` at 500 um spacing with a
  buffer at the start of each channel path, and the north and south
  copies of the core common and BIST multiplexers. The trunk reached the
  20 multiplexers at 1.83 to 1.88 ns, within 0.05 ns of each other, and
  the common sub-tree's spread fell to 0.11 ns. Ten buffers took 0.15 ns
  each.
- C31 spaced the buffers up to 800 um and dropped the buffer at the start
  of each path, and the row multiplexers took a buffer of their own at
  the pin.
- C32 gave loads over 700 um from their multiplexer a buffered branch.
  On C31 a lockup latch 2.5 mm from chip 1's link multiplexer had taken
  the tree builder's root 1,100 um away from it, and that sub-tree's mean
  shift insertion, 0.6 ns after the rest, set the balance target, which
  rose further in each round with the delay cells that overshot it. C32
  keeps the first round's target.
- C33 kept the tree's own buffers on a net split for fanout. Each split
  had put a level into the path to every register below it.
- C34 made the trunk cells ``sg13g2_inv_16``, six on every path, which
  brought the multiplexer inputs from 1.70 to 1.52 ns.
- C35 hung the larger core common and BIST roots on the centre nodes, and
  balanced the middle of each sub-tree's range of scan flip-flop
  arrivals, read at one flip-flop of each leaf net, instead of a mean of
  24. Reading every flip-flop had made the stage run for over 20 minutes
  and was stopped.

The estimate matters. With the clock nets estimated on Metal4 and Metal5
alone, as the clock stage itself estimates them, R9's clock stage read
2.571 ns, 1.2 ns under its routed layout, so the scripts keep the
platform's clock estimate, which read 3.707 ns against 3.773 ns routed.
The shift skews of R9 grew by 0.25 to 0.76 ns from its clock stage to its
routed layout, so the shift figures above are not yet a forecast.

Trial C36 then gave the moved SRAM and gate pins on a root buffer's net
``sg13g2_buf_16`` buffers of their own beside the multiplexer, in
parallel with the root buffer, in place of split buffers below it, to
take the level out of row 0's gated registers. It made both figures
worse (latest 3.169 ns, shift skew 0.743, 0.529, 0.483, 0.622 ns at
slow, 101 delay cells), because the parallel buffers drive the moved pins
across the whole sub-tree, and it was not kept.

On C35 the latest register is a slice's, 2.722 ns, and the widest shift
group spread is row 0's sub-tree, 0.57 ns from the spine to the east
strip. Group 0 misses 0.6 ns by 0.015 ns at slow for that reason
(``doc/spec.rst``, section 9.5). The stage took 931 s at four threads,
against 402 to 536 s at eight for C30 to C34. The picture below shows
C35's trunk and shift trees drawn by ``make clock-image`` on its stage
database.

Trial C37 took the review's rows K1, K2, K4 and K5
(``doc/design_review.rst``, section 8) into the stage (commit 2b8f66d).
The far loads wait on nets of their own while the trees are built and
take their branches from the root buffer behind their multiplexer after
the gate lift, so no branch buffer is left without a load. The balance
legalizes the delay cells of each round before it reads them again and
runs until a round adds none, and it prints every sub-tree's middle
against the target. The stage ends with a check that every multiplexer
input sees an even number of inverters and every copy its original's
select. The stage took 720 s at four threads.

.. table:: Trial C37 against C35 (placement estimates)

   ==============================  ==============================  ==============================
   Figure                          C35                             C37
   ==============================  ==============================  ==============================
   Latest ``clk_core`` pin, slow   2.722 ns                        2.779 ns
   Shift skew at slow              0.615, 0.532, 0.491, 0.547 ns   0.598, 0.580, 0.484, 0.563 ns
   Shift skew at fast              0.459, 0.377, 0.492, 0.295 ns   0.375, 0.391, 0.578, 0.282 ns
   Delay cells, readings           65, 6                           47, 4
   Worst setup after repair        +0.115 ns                       +0.076 ns
   Hold buffers                    1.36% of cell area              1.28% of cell area
   ==============================  ==============================  ==============================

Every run of ``make check-clock-tree`` passes on C37, but with 0.002 to
0.037 ns to spare on three groups at slow and 0.022 ns on group 2 at
fast, while R9 grew by 0.25 to 0.76 ns from its clock stage to its routed
layout. After the last reading the sub-tree middles lie from 0.080 ns
under to 0.237 ns over the target (chip 7's link sub-tree), so the
balance still leaves part of each group's skew.

.. figure:: clock_tree_c35.png

   Clock distribution of trial C35 over the floorplan, before routing.
   The lines run from each driver to its loads.

16 Clock figures of the routed layout R11
=========================================

Layout R11 (``route.rst``, section 22) was routed from the clock stage of
trial C35. ``make signoff-scripts`` read it with its extracted parasitics
at both corners. The core insertion meets its target and its budget, and
the shift skew misses in three groups at slow.

.. table:: Clock figures of R11 against its clock stage and R9 (slow unless marked)

   ====================================  ==============  ==============  ==============
   Figure                                R9 routed       C35 stage       R11 routed
   ====================================  ==============  ==============  ==============
   Latest ``clk_core`` pin               3.773 ns        2.722 ns        2.681 ns
   East port registers, mean             1.30 ns         1.495 ns        1.341 ns
   Shift skew, group 0                   1.595 ns        0.615 ns        0.548 ns
   Shift skew, group 1                   1.089 ns        0.532 ns        0.633 ns
   Shift skew, group 2                   0.949 ns        0.491 ns        0.612 ns
   Shift skew, group 3                   0.875 ns        0.547 ns        0.707 ns
   Shift skew at fast, groups 0 to 3     0.35 to 0.97    0.30 to 0.49    0.263 to 0.273
   ====================================  ==============  ==============  ==============

The latest ``clk_core`` pin is ``g_chip[15].u_fifo_reader.sram_read_address[8]``
at 2.681 ns, 0.04 ns under the stage's reading, where R9's routed layout
had read 0.07 ns over its own. The shift skews moved by -0.07 to
+0.16 ns from the stage, against +0.25 to +0.76 ns on R9. Groups 1 to 3
miss 0.6 ns at slow by 0.012 to 0.107 ns, and all four groups are under
0.28 ns at fast. The balance on C35 still read stacked delay cells and
left the sub-tree middles apart (``doc/design_review.rst``, row K1).

Trial C37's clock stage was then routed as R12 (``route.rst``, section
23) and read the same way on its final database. Its core insertion
meets the target, 2.791 ns at slow, but its shift skews at slow are
0.724, 0.706, 0.455 and 0.627 ns, so three groups miss 0.6 ns and groups
0 and 1 read worse than on R11, although C37 had read better than C35
before routing. At fast they are 0.231 to 0.330 ns. The routed database
before the ECO stage had read the same within 0.02 ns. The clock stage's
reading does not yet forecast the routed shift skew within about
0.15 ns, and neither R11 nor R12 meets it at slow.

17 Leaf balance and the routed shift balance, trial C38
=======================================================

17.1 Where R12's shift skew came from
-------------------------------------

The sub-trees of R12 were read on its final database with its extracted
parasitics at slow in the shift mode, one line for each leaf net of a
sub-tree: its driver, its place, and the arrival of its flip-flops
(analysis scripts outside the repository, run once). Two kinds of branch
made the spread inside a sub-tree, and that spread alone was over the
0.6 ns target in row 0's sub-tree (0.604 ns) and near it in four more.

- The far-load branches of C37 (``clkfar_*``), which start at the root
  buffer and take fewer levels than the tree beside them, reached their
  flip-flops first: in row 0's sub-tree at 3.400 to 3.458 ns against 3.62
  to 4.00 ns for the rest, and in the BIST sub-tree at 3.279 ns against
  3.59 to 3.79 ns. A buffer beside far loads (``clklocal_15``) did the
  same in chip 7's link sub-tree, 3.404 ns against 3.70 ns and later.
- The registers behind clock gates came last: row 0's packer skid gate
  at 4.00 ns, and the tag queue entry gates of chip 7 at 4.20 ns against
  3.70 ns for the rest of that sub-tree. The gate already sits on its
  root buffer's net, so no lift takes the gate and its own tree's levels
  back.

Across a group, the sub-tree middles moved apart from the stage's
reading once routed. The table compares trial C37's stage, read with
the scripts' platform clock estimate and with the clock stage's own
estimate on Metal4 and Metal5, against R12 routed, for the multiplexer
input of five of group 1's sub-trees (slow, shift mode, ns).

.. table:: Shift input arrival of group 1 sub-trees, C37 stage against R12 routed

   ============================  ==========  ===================  ==========
   Sub-tree                      Platform    Metal4 and Metal5    R12 routed
   ============================  ==========  ===================  ==========
   chip 4 link                   2.909       2.479                2.636
   chip 6 core                   3.018       2.575                2.774
   chip 7 link                   2.915       2.467                2.671
   core common                   2.744       2.438                2.797
   core common, north copy       3.112       2.667                2.832
   ============================  ==========  ===================  ==========

Routing put the core common sub-tree's shift input 0.36 ns after the
clock stage's own estimate, against 0.16 to 0.20 ns for the others, and
neither estimate orders the sub-trees as the routed layout does. A
balance read before routing therefore leaves up to about 0.25 ns between
the middles of one group, which is what R12 shows.

17.2 Changes
------------

- Clock stage (commit b8135d0): a leaf balance after the trees are
  built. Each sub-tree below its multiplexer is read as a tree of cells
  with the arrival of one flip-flop for each leaf net, and a delay cell
  goes ahead of each tree cell whose latest flip-flop lies more than
  0.25 ns before the sub-tree's latest, bringing it to 0.10 ns before
  it, from the top down in up to four readings. The latest flip-flop of
  a sub-tree, and with it the core insertion, does not move. Cells with
  an SRAM clock pin below them, the root buffers and the east port
  copies are left alone.
- ECO stage: a shift balance on the extracted parasitics in each of its
  two rounds, with delay cells ahead of the shift inputs of the
  multiplexers whose middle lies 0.10 ns or more before the latest, so
  the middles are set on routed wires. An SRAM output over its slew or
  capacitance limit gets a buffer beside its pin, where R12's sign-off
  read one at 64.28 fF against 64 fF.

17.3 Trial C38
--------------

C38 ran the clock stage of commit b8135d0 on R9's placement at eight
threads (1,131 s). The leaf balance put in 107 delay cells in four
readings (25, 52, 28 and 2), and the widest spread within a sub-tree at
its last reading was 0.326 ns (chip 10's core sub-tree, held by an SRAM
pin below its early branch), against 0.60 ns for row 0 on R12. The shift
balance then put in 71 cells. ``make check-clock-tree`` on the stage's
database, placement estimates:

.. table:: Trial C38 against C37 (placement estimates)

   ==============================  ==============================  ==============================
   Figure                          C37                             C38
   ==============================  ==============================  ==============================
   Latest ``clk_core`` pin, slow   2.779 ns                        2.779 ns
   Shift skew at slow              0.598, 0.580, 0.484, 0.563 ns   0.499, 0.442, 0.432, 0.401 ns
   Shift skew at fast              0.375, 0.391, 0.578, 0.282 ns   0.418, 0.304, 0.551, 0.270 ns
   Delay cells, leaf / shift       0 / 47                          107 / 71
   Worst setup after repair        +0.076 ns                       +0.064 ns
   Worst hold after repair, fast   not recorded                    +0.034 ns
   Hold buffers                    1.28% of cell area              1.25% of cell area
   ==============================  ==============================  ==============================

Group 2's fast figure comes from the register file's sub-tree, whose
shift input takes the most delay cells: the cells give a third of their
slow delay at fast, where the wires of the other sub-trees give about
four fifths, so it arrives 0.3 ns early at fast. On R12 the same group
read 0.578 ns at the stage and 0.226 ns routed. The stage also reads the
east port copy of row 0 0.3 ns late against the rest of group 0 with the
platform estimate, which the clock stage's own estimate does not show;
the routed balance of section 17.2 is there for such differences.

17.4 Trial E13, the routed balance on R12
-----------------------------------------

E13 ran one ECO round of commit 79db718's first form (the routed shift
balance, before the clock gate delay and the buffered drivers) on R12's
routed database and its extraction, at four threads (1,807 s), followed
by an extraction of its result. The balance read the latest middle at
the core common sub-tree, 3.982 ns after its edge, with 40 of the 43
sub-trees 0.143 to 0.462 ns before it, and put in 56 cells. ``make
check-clock-tree`` on E13's result:

.. table:: Trial E13 against R12 (extracted parasitics)

   ==============================  ==============================  ==============================
   Figure                          R12 final                       E13, one round
   ==============================  ==============================  ==============================
   Latest ``clk_core`` pin, slow   2.791 ns                        2.807 ns
   Shift skew at slow              0.724, 0.706, 0.455, 0.627 ns   0.602, 0.554, 0.490, 0.723 ns
   Shift skew at fast              0.231 to 0.330 ns               0.220 to 0.249 ns
   ==============================  ==============================  ==============================

Groups 0 and 1 gained, group 3 lost: chip 13's link sub-tree, which
needed 0.143 ns, took one ``sg13g2_buf_1`` and came out 0.17 ns over the
latest, while the R12 sub-trees still carried their spreads of up to
0.545 ns, which the leaf balance of C38 removes. On E13's extraction the
cells of the round took, at slow, ``sg13g2_buf_1`` 0.093 to 0.244 ns
(mean 0.130, 31 cells), ``sg13g2_dlygate4sd2_1`` 0.286 to 0.312 ns and
``sg13g2_dlygate4sd1_1`` 0.206 to 0.222 ns; at fast 0.050, 0.127 and
0.087 ns on the mean. The ECO stage's table takes these figures, with
the small cell at 0.16 ns (commits f48e1bf and 4329f59).

17.5 Clock figures of the routed layout R13
-------------------------------------------

Layout R13 (``route.rst``, section 24) is C38's clock stage, routed, with
the ECO stage of commit 4329f59. Its first ECO round read the latest
shift sub-tree middle at 4.070 ns after its edge, with the others 0.000
to 0.402 ns before it, and put 22 cells ahead of 31 shift inputs; the
second round read them 0.000 to 0.188 ns before the latest and put in no
cell. Its report counts 23 shift inputs for the second round, because
it counts every input whose need is 0.10 ns or more, also where that
need less 0.05 ns lies under the smallest cell (0.16 ns) and no cell
went in, so the second round adds nothing to a need under 0.21 ns
(``doc/design_review.rst``, row L3). ``make check-clock-tree`` in
``make signoff`` read R13's final database with its extracted
parasitics:

.. table:: Clock figures of R13 against R12 and its clock stage (slow unless marked)

   ====================================  ==============  ==============  ==============
   Figure                                R12 routed      C38 stage       R13 routed
   ====================================  ==============  ==============  ==============
   Latest ``clk_core`` pin               2.791 ns        2.779 ns        2.719 ns
   Shift skew, group 0                   0.724 ns        0.499 ns        0.398 ns
   Shift skew, group 1                   0.706 ns        0.442 ns        0.380 ns
   Shift skew, group 2                   0.455 ns        0.432 ns        0.262 ns
   Shift skew, group 3                   0.627 ns        0.401 ns        0.446 ns
   Shift skew at fast, groups 0 to 3     0.231 to 0.330  0.270 to 0.551  0.148 to 0.200
   ====================================  ==============  ==============  ==============

Every run of ``make check-clock-tree`` passes on R13: the core insertion
is 2.719 ns at slow against 3.0 ns (latest pin
``g_chip[12].u_fifo_reader.match_frame[1]``), and the skew within each
shift group is 0.262 to 0.446 ns at slow and 0.148 to 0.200 ns at fast
against 0.6 ns.

.. figure:: clock_tree_r13.png

   Clock distribution of R13's clock stage (trial C38) over the
   floorplan, drawn by ``make clock-image`` on its ``9_cts.odb``. The
   lines run from each driver to its loads.
