.. --------------------------------------------------------------------
.. bench.rst
.. Testbench, mutant, coverage and tag-depth runs on the RTL
.. --------------------------------------------------------------------

===============================
Bench, mutant and coverage runs
===============================

1 Bench in signoff
==================

``signoff run signoff/jerboa_fa.toml --only lock,design,bench,mutants``
was run by ``.ci/run`` in a fresh clone of commit b81ef56 with an empty
build folder. Lock, design and bench passed (17 of 17 items), and the
workload printed ``FIGURE pixels_per_kcycle 2615`` against the goal of
2,600. The eleven runs took 30.8 s of simulation together. The whole CI
run, flow through global placement included, took 15 min 24 s. The same
run on commit e6eaa53, after the bench was brought to the revised
specification, gave the same verdicts and the same mutant figures.

2 Tests for the survivors and the model counterexamples
========================================================

The mutant run of commit e6eaa53 left eight survivors over all modules
and five in control logic (numbered below as in that run), and three
counterexamples of the aligner
models (``runs/model_checking.rst``, sections 3.3 to 3.6) had no bench
test. The bench was extended as listed below. Every check is taken from
the block specification, the interface datasheet or the model record,
and none from the RTL.

.. table:: Tests added

   ==================  ========================================================================  ==================
   Run                 Test                                                                      Answers
   ==================  ========================================================================  ==================
   ``shift_random``    After the shift windows, a running state (registers off their reset       survivors 16, 18
                       values, an overflow on every lane, a line held on both streams, a
                       read held at ``reg_ack``) is taken into scan mode. The ports must show
                       their reset values as ``scan_mode`` rises and after ``rst_core_n`` has
                       been low for four shift periods. In capture every port of group ``g``
                       may change only in the ``clk_test`` period of ``clk_shift<g>``, found
                       from ``scan_phase``. After scan mode every register and ``OVERFLOW``
                       must read its reset value.
   ``resets``          Chip 6 falls silent before a link reset, so it enters the acquisition     survivor 29
                       with a time-out mark, and then sends a line 1 while it
                       resynchronizes. It must be missing on lines 0 to 2 and present from 3.
   ``errors``          A short packet on every lane (1 to 259 words), a packet started in        survivors 94, 104
                       the padding on the fourteen lanes that pad for more than two cycles,
                       and a long packet on every lane.
   ``backpressure``    The link reset with ``tready`` low now also has the next line             model 3.3
                       released and waiting, and three new lines are written into the
                       cleared FIFOs before ``tready`` rises. A line released before the
                       reset may lose pixels to zero, and must carry no other pixel.
   ``skew``            A link reset while the time-out runs in an acquisition started by one     model 3.4
                       chip's line 0. ``STATUS.ACQUIRE`` must stay 1 and no line may be
                       skipped.
   ``skew``            Chip 9 disabled, sending a line 0 of another frame ahead of the           model 3.6
                       enabled chips in an acquisition and then six lines alone. It must be
                       missing from every line, the frame must be the enabled chips', and
                       its link must keep draining.
   ``bist_late``       New run. Line 0 is released at the time-out without chip 6, BIST          model 3.5
                       pauses chip 6 before it sends that line, and it sends it first after
                       BIST. Line 0 must not be sent a second time.
   ==================  ========================================================================  ==================

The transmitter model of the bench sent a packet of one word forever.
That was found by the new short packets and corrected. At ``TAG_DEPTH`` 2
two of the new scenarios did not happen as meant, because a lane pauses
there after one queued tag. The packets meant to start inside the padding
waited for pause and were accepted, and fewer than three new lines could
be written behind the held streams. The packets in the padding now ignore
pause, as a faulty transmitter would, and the held streams wait for one
new line on every lane and two line times more.

``make bench-fault`` builds the bench with ``tests/cases/jfa_tb_fault.svh``
and must see each monitor fail. Besides the stream fault it now makes the
scan port monitor take ``scan_phase`` one ``clk_test`` period late, which
stands for the inverted group 0 shift clock of survivor 18. Both cases
were caught. The target ran on a fault build made before the two
corrections above, which touch neither of its runs.

.. code-block:: text

   basic: fault caught: BENCH FAIL at 52.202 us: row 1 frame 0000ffff line 2: pixel 792 (chip 12) is 00fe, expected 00ff
   scan_phase: fault caught: BENCH FAIL at 115.333 us: scan mode: a port of group 2 (18) changed 3 clk_test periods after the rise of clk_shift0

3 Runs
======

The runs below were made with the changes above on the RTL of commit
0661e45, which differs from that of 673704a only in the scan groups of
``SUBTREE_GROUP`` (the link sub-tree of chip 11 moved to group 3) and in
comments. The bench was built from ``tb/tb.mk`` into ``build/tb2``. Two
runs used a copy of the configuration in the build folder whose
``design.json`` leaves ``bist_late`` out, because signoff judges mutants
and coverage only when every run passes with no mutant.

.. table:: Runs made

   ============================================================================  ===========================================
   Command                                                                       Result
   ============================================================================  ===========================================
   ``make -f tb/tb.mk bench TB_BUILD=build/tb2/d4``                              11 of 12 pass, ``bist_late`` fails, 28.5 s
   The same at ``TAG_DEPTH`` 2, ``TB_EXTRA=+define+JFA_TAG_DEPTH=2``             10 of 12 pass, ``errors`` and
                                                                                 ``bist_late`` fail, 30.4 s
   ``signoff run signoff/jerboa_fa.toml -j 2 --only lock,design,bench,mutants``  lock and design pass, bench fails on
                                                                                 ``bist_late`` (17 of 18 items), mutants
                                                                                 ERROR (a run fails with no mutant)
   ``signoff run signoff/jerboa_fa.toml -j 2 --only coverage``                   ERROR, for the same reason
   The copy without ``bist_late``, ``-j 4 --only design,bench,mutants``          bench passes (17 of 17), mutants OPEN,
                                                                                 25 of 30 and 17 of 20
   The copy without ``bist_late``, ``-j 2 --only coverage``                      PASS, 99.07% of lines, 98.14% of branches
   ============================================================================  ===========================================

The signoff runs were made before the two corrections for ``TAG_DEPTH`` 2
in section 2, and the ``make`` runs after them. The workload run still
prints ``FIGURE pixels_per_kcycle 2615``. The
scan-mode test saw 34 port changes in capture, none outside its group's
period. The signoff bench check took 1,559 s and the mutant check 1,842 s
at ``-j 4``, and coverage 957 s at ``-j 2``, almost all of it in the
Verilator builds, on a machine busy with other jobs.

4 Mutants
=========

4.1 Runs on commit 0661e45
--------------------------

The mutant figures need every run to pass with no mutant, so they were
measured with ``bist_late`` left out of a copy of ``design.json`` in the
build folder. The draw changed with the RTL edit of ``SUBTREE_GROUP``:
mutant 17 is now the stuck stage reset of group 1, and the inverted
divider output at the group 0 shift clock driver left the draw.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1842 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Mutants 16 and 17 (the group 3 shift clock stuck and the group 1 stage
reset stuck) and 104 were caught by ``shift_random``, 29 by ``resets``
and 94 by ``errors``.

4.2 Stream outputs while tvalid is low
--------------------------------------

Survivor 106 of that run loaded the row 0 packer's port register in
cycles without a valid word, so ``tdata``, ``tkeep``, ``tlast`` and
``tuser`` changed while ``tvalid`` was low and no transferred word was
touched. The stream monitor now also fails when any of these four
outputs changes in a cycle in which ``tvalid`` is low, from the release of
``rst_core_n`` on, on both streams and in every run. It already failed
when ``tvalid`` fell, or the word changed, while ``tready`` was low. All
twelve runs passed with the new check, so the design holds the last
transferred word, or the value left by the core reset, on both ports
while no word is offered. The interface datasheet does not state this
yet.

``make -f tb/tb.mk bench-fault`` has a third case, ``hold``, in which the
stream monitor sees bit 0 of ``axis0_tdata`` inverted while ``tvalid`` is
low after the first line (define ``JFA_TB_FAULT_HOLD`` and plusarg
``+fault_hold`` in ``tests/cases/jfa_tb_fault.svh``). All three cases were
caught.

.. code-block:: text

   basic: fault caught: BENCH FAIL at 52.202 us: row 1 frame 0000ffff line 2: pixel 792 (chip 12) is 00fe, expected 00ff
   scan_phase: fault caught: BENCH FAIL at 115.333 us: scan mode: a port of group 2 (18) changed 3 clk_test periods after the rise of clk_shift0
   hold: fault caught: BENCH FAIL at 25.034 us: axis0 word changed from 0000003c3f09fff5 1f 1 0 to 0000003c3f09fff4 1f 1 0 while tvalid was low

4.3 Runs with the new check
---------------------------

The runs below were made on the RTL of commit 7ccb6c0, which has the BIST
fix of section 6, with the bench of this section. The bench was built
into ``build/tb3``. ``bist_late`` now passes, so the configuration was
used as committed, with all twelve runs.

.. table:: Runs with the new check

   ====================================================================================  ==========================================
   Command                                                                               Result
   ====================================================================================  ==========================================
   ``make -f tb/tb.mk bench TB_BUILD=build/tb3/hold``                                    12 of 12 pass, 28.7 s
   ``make -f tb/tb.mk bench-fault TB_BUILD=build/tb3/hold``                              3 of 3 faults caught
   ``signoff run signoff/jerboa_fa.toml -j 4 --only bench --out build/tb3/bench``        PASS, 18 of 18 items, 33.1 s of simulation
   ``signoff run signoff/jerboa_fa.toml -j 4 --only mutants --out build/tb3/mutants``    OPEN, 25 of 30 and 18 of 20
   ``signoff run signoff/jerboa_fa.toml -j 4 --only coverage --out build/tb3/coverage``  PASS, 99.08% of lines, 98.15% of branches
   ====================================================================================  ==========================================

The workload still prints ``FIGURE pixels_per_kcycle 2615``. The signoff
bench check took 787 s, the mutant check 1,012 s and coverage 778 s.

The RTL fix of section 6 moved the control draw. Mutant 90 is new (the
inverted floor compare in chip 10's reader), the stuck write space of
chip 9's tag-queue clock gate left the draw, and the control mutants
between them moved up by one. The packer survivor is now 107, March C-
is 106 and lane 5's ``crc_ok`` is 108. The draw over all modules kept its
numbers. The figures before and after the new check are listed below.

.. table:: Mutant figures

   ===========  ===========  ===========  ===========  =====
   Draw         e6eaa53      0661e45      7ccb6c0      Bar
   ===========  ===========  ===========  ===========  =====
   all          22 of 30     25 of 30     25 of 30     26
   control      15 of 20     17 of 20     18 of 20     14
   ===========  ===========  ===========  ===========  =====

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1012 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Mutant 107, the packer's port register loaded while no word is valid, was
caught by ``shift_random`` with the new check.

.. code-block:: text

   BENCH FAIL at 34.573 us: axis0 word changed from e10000000b000183 ff 0 0 to 0000000000ffffff ff 0 0 while tvalid was low

Mutant 90 was caught by ``shift_random`` too. The packer survivor was in
the control draw, so the new check raised the control figure and left the
figure over all modules at 25 of 30.

4.4 Survivors
-------------

The survivors left are listed below, numbered as in the run of section
4.3, with the reason why no test at the ports can catch them.

.. table:: Survivors

   ======  ===============================================  ======================================================================
   No      Change                                           Why it stays
   ======  ===============================================  ======================================================================
   2, 21   First stage of one bit of a lane's read pointer  That bit is sampled half a link cycle after the others, so for one
           synchronizer clocked on the falling edge         link cycle the lane may see the read pointer a few words ahead. This
                                                            moves only the fall of ``link_pause`` and the free-slot check at its
                                                            exact limit. The specification bounds the rise of pause (95.5 ns)
                                                            but not its fall, and the synchronizer's own latency already varies
                                                            by a link cycle. Clock-domain and gate-level checks cover the wiring.
   12      ``u_link_control.peer_seen`` without reset       Its only reader is ``ack``, which takes it ANDed with the
                                                            synchronized peer flag. That flag is held at 0 by the same reset and
                                                            is still 0 in the first cycle after it, when ``peer_seen`` is
                                                            reloaded, so no output can differ.
   15      ``u_link_shadow.ack`` without reset              A stale 1 can last only while the link domain is in reset and for
                                                            one link cycle after it. The register block ignores the link
                                                            acknowledgement while it sees the link in-reset flag, and that flag
                                                            stays set for at least eight link cycles after the reset.
   20      Chip 15's ``bist_fail`` stuck at 0               Only a faulty SRAM sets it. The SRAM model never fails, and the bench
                                                            may not reach inside the design to inject a fault.
   106     March C- reads never issued                      The reads only feed the compare, whose only outputs are the fail
                                                            bits of ``BIST_STATUS``. A fault-free SRAM never fails the
                                                            compare, and the sequence length and idle cycles are unchanged.
   108     Lane 5 takes ``crc_ok`` from every word          ``crc_ok`` matters only when ``length_ok`` is 1, for a packet of
                                                            exactly 260 words, whose last word is word 259. A packet of any
                                                            other length is dropped and counted once in ``TAGS_BAD`` whatever
                                                            its ``crc_ok``.
   ======  ===============================================  ======================================================================

The bar over all modules (26 of 30) is therefore out of reach with this
draw, because its five survivors cannot change a port of a fault-free
design. Survivors 20 and 106 could be caught only by an SRAM model with a
fault that a run switches on, which the sign-off configuration does not
have. Section 8 later answered survivors 2, 20, 21 and 106 with such a
model and with a specified fall of pause.

5 Coverage
==========

Coverage was 99.07% of lines (1,068 of 1,078) and 98.14% of branches (474
of 483) both before and after the new tests, against 90%, so no exclusion
was needed. The places not reached are the release queue taking and
finishing in one cycle with two lines held, the zero word of a read with
no released slot, the BIST compare failure, the lane's default state, one
``else`` each in the BIST sequencer and the packer, and a snapshot read
that finds the previous acknowledgement still high.
``make signoff-function`` now runs coverage together with lock, design,
bench and mutants.

6 BIST with a chip later than the time-out
==========================================

Run ``bist_late`` fails on the RTL, as the message model found in section
3.5 of its record.

.. code-block:: text

   BENCH FAIL at 102.910 us: row 0 frame 00000c00 line 0 follows line 00000c00/0: not newer
   BENCH FAIL at 147.500 us: BIST with a late chip: line 00000c00/0 was sent 2 times

Line 0 of frame 0C00 is released at the time-out without chip 6. BIST
starts and pauses every link before chip 6 sends its line 0. After BIST
every chip resynchronizes and the aligner acquires, and in acquisition a
line-0 tag of any frame matches (block specification, section 4.4). Chip
6's old line 0 therefore matches, the time-out expires before the other
chips send line 0 of frame 0C01, and line 0 of frame 0C00 is released a
second time with chip 6 alone present. Had the others sent their line 0
within the time-out, both frames would have matched and the OR bus would
have held a mixed frame number.

The model was checked with the fix of that section (``FIX_BIST_FLOOR``):
the aligner keeps N through BIST, and in the acquisition after BIST a
line-0 tag older than N is stale. Neither the block specification nor the
RTL had it.

The fix was then made in both (section 4.4 of the block specification,
the aligner's ``acquire_floor`` and the reader's compare). With it,
``make -f tb/tb.mk bench TB_BUILD=build/lead_tb`` at ``TAG_DEPTH`` 4
passed all twelve runs in 35.7 s, ``bist_late`` included.

7 Tag-queue depths
==================

``make bench-depths`` was run from clean clones of b81ef56 and e6eaa53.
Review finding R8 asks for the bench at each accepted depth. The results
are listed below. The last column is the corrected bench of section 7.1
on the RTL of 7ccb6c0, run with ``make bench`` one depth at a time.

.. table:: Bench by depth

   =========  ========  =========  ===========  ==========================================================
   TAG_DEPTH  b81ef56   e6eaa53    Section 7.1  Failing run at b81ef56
   =========  ========  =========  ===========  ==========================================================
   2          1 fail    pass       pass         ``errors``: ``CHIPS_MISSING`` reads 8, the bench counted 7
   3          pass      pass       not run
   4          pass      pass       pass
   =========  ========  =========  ===========  ==========================================================

At depth 2 a lane pauses after one queued line, so a chip that is late
within the time-out can be dropped by a release that a full queue forces.
The bench of b81ef56 expected no such release. Commit e6eaa53 counts the
missing chips that the scenario allows, and the run passes. The RTL was
not changed.

7.1 Stale count of a packet started in the padding
--------------------------------------------------

With the tests of section 2 on the RTL of commit 7ccb6c0, ``errors``
failed at depth 2 on one count.

.. code-block:: text

   BENCH FAIL at 338.280 us: errors: register 30 reads 3 (00000003), the bench counted 4

A copy of the bench in the build folder, with monitors on the readers'
drops and the lanes' tag pushes, traced the run. It is not committed. The
design dropped three stale tags, chip 1 on line 8 and chips 9 and 14 on
line 15 of frame 0400, and the bench counted the same three. The bench's
fourth was chip 14 on line 17, which was missing there.

.. code-block:: text

   DBG 257.916 us push: chip 14 tag 0400/16 crc 0 len 0 level 0
   DBG 285.832 us push: chip 14 tag 0400/18 crc 1 len 0 level 0
   DBG 299.504 us decide: next 0400/17 acq 0 all 1 exp 0 full 0000 present 2000 status a6aaaaaa
   DBG 308.540 us bench stale: row 1 frame 00000400 line 17 chip 14 packet 257.811..271.301 us full 4000

Chip 14 sends line 16 as a short packet of 258 words. Its 255 pixels fill
127 words of the slot, so the lane writes one zero word after
``link_valid`` falls (block specification, section 2.2). At depth 2 pause
delayed line 16, line 17 was already due, and the transmitter started it
after the single low cycle, at 257.811 us. The padding word is written in
that cycle, because it can follow the fall of ``link_valid`` at the
earliest one cycle later. Section 2.2 says that a packet that starts while
the padding is still running is ignored whole. The lane ignored it and
pushed no tag for line 17, so chip 14 had no tag of that line to drop as
stale. Its ``OVERFLOW`` bit was already set by line 7, so the register
could not show the second overflow.

The design follows the specification here, and the bench was wrong. It
marked a packet after a short one as lost only on the lanes that pad for
more than two cycles, and took line 17 of lane 14 as good. The reference
model now gives the padding of a short packet (``padding_words``, 128
words less half the pixels received), and the transmitter marks as lost
every packet that starts within that many cycles after the low cycle. The
``errors`` test expects every lost line 17 to be missing. At depth 4 the
run passes under the same rule. The RTL was not changed.

The runs made with the corrected bench are listed below. The bench was
built into ``build/tb3``.

.. table:: Runs after the correction

   =================================================================================  =================  =====================
   Command                                                                            Before             After
   =================================================================================  =================  =====================
   ``make -f tb/tb.mk bench TB_BUILD=build/tb3/d2 TB_EXTRA=+define+JFA_TAG_DEPTH=2``  ``errors`` fails,  12 of 12 pass, 25.1 s
                                                                                      the only run made
   ``make -f tb/tb.mk bench TB_BUILD=build/tb3/d4``                                   not run            12 of 12 pass, 28.7 s
   =================================================================================  =================  =====================

``bist_late`` passes at both depths with the RTL fix of section 6, and the
workload still prints ``FIGURE pixels_per_kcycle 2615``. Depth 3 was not
run with the corrected bench. The sign-off bench, mutant and coverage
checks were run with it later, in section 4.3 and in the ``make signoff``
run on layout R3 (``runs/signoff.rst``).

8 Read path change
==================

The RTL of commit e6d5adf gathers each row's read data with an OR, since
a reader now clears its ``read_data`` one cycle after a read, and adds a
register stage to the reader compare and to the aligner inputs
(``runs/paths_r4.rst``). The bench was not changed. The runs below were
made on that RTL.

.. table:: Runs on the read path change

   ===================================================================  =============================================
   Command                                                              Result
   ===================================================================  =============================================
   ``make bench TB_THREADS=3``                                          12 of 12 pass, 30.7 s of simulation
   ``signoff run signoff/jerboa_fa.toml --only lock,design,bench``      PARTIAL, design and bench pass (18 of 18
   ``-j 3 --out build/signoff_bench``                                   bench items), lock not applicable
   ``make assert-cases``                                                16 of 16 cases fire their assertion
   ===================================================================  =============================================

The workload still prints ``FIGURE pixels_per_kcycle 2615``, so the
longer status path costs no throughput.
The hold-off after a release is two cycles longer, but a release comes
at most once per 1,031-cycle line. The mutant and coverage checks, the
gate-level runs and the other tag-queue depths were not run on this RTL.
No run is made to hit the case of row D3 in ``doc/design_review.rst``, a
chip disabled in the cycle window where its reader drops a matched head
on its own, so the reader's rule for it is not exercised, and a mutant
there would be expected to survive.


9 Tests for the survivors of section 4.4
========================================

The survivors of section 4.4 were answered with tests. Each check is
taken from the block specification or the interface datasheet, and the
RTL was read only for the instance names of the SRAMs and, in section
9.3, to find why a run from a random start failed. The draw over all
modules and in control logic is that of section 4.3, because the RTL is
still that of commit 7ccb6c0.

9.1 BIST with stuck cells
-------------------------

Survivor 20 held chip 15's BIST fail bit at 0 and survivor 106 left out
the reads of March C-. A fault-free SRAM model never fails the compare,
so neither changed a port. ``tb/jfa_tb_sram.sv`` now stands in for the
kit's functional wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``. It
instantiates the kit's behavioral core and makes one word of the SRAMs of
chosen chips read one bit stuck on port B, the port of the readers and
of the BIST compare. The bench sets the chips, word, bit and value in
the package ``jfa_tb_sram_fault``, and the model finds its chip from its
instance name. The sign-off configuration lists the kit's core and this
file as the macro's model, and ``tb/tb.mk`` builds with the same two
files, so every run and every gate-level run uses it. With no chip
chosen it behaves as the kit's model.

Run ``bist`` ends with two more marches. The first has a stuck cell in
a random half of the chips and the second in the other half, each at a
random word, bit and value. ``BIST_STATUS`` must then read DONE and FAIL
with exactly the chosen chips in bits 31:16.

.. code-block:: text

   [249.478 us] BIST with bit 17 of word 164 stuck at 1 in chips 8bdf
   [295.200 us] BIST with bit 30 of word 369 stuck at 1 in chips 7420

9.2 Fall of pause to the link cycle
-----------------------------------

Survivors 2 and 21 clock the first synchronizer stage of one read
pointer bit (bit 3 of lane 5, bit 9 of lane 6) on the falling edge of
``clk_link``. The lane then sees that bit three core cycles early, and
a Gray pointer with one bit taken early decodes up to five words ahead
when the pointer is within three words of a change of that bit. Pause
can then fall one link cycle early. The specification bounded the rise
of pause and not its fall, so no test held the fall to a cycle.

Section 2.4 of the block specification now states the fall: it comes at
the third ``clk_link`` edge after the ``clk_core`` edge that frees the
word bringing the fill below ``PAUSE_THRESHOLD``, exactly with ideal
clocks. Section 3 adds that the first word of a slot is freed a fixed
number of core cycles after the slot is marked done, the same for every
chip. Both follow from the existing rules (two-flop synchronizers, pause
registered once, one word freed per core cycle).

The freeing edge is not visible at the ports, but the read order of
section 6.1 is: a merge lane finishes the slots of its row 129 core
cycles apart. Run ``pause`` ends with fifteen episodes. In each, every
FIFO holds three lines with pause high, the streams are held at the
start of the oldest line, ``tready`` rises at a chosen core edge after a
link edge, and the streams are held again after that line. For each
lane the bench takes the fall of pause at edge n, which puts its freeing
edge between edges n-3 and n-2. Shifted back by 129 core cycles per
position in the row, the eight windows of a row must share one
``clk_core`` edge. A lane may also not pause again before its next
packet starts.

The thresholds put the crossing of the fill on the change of one pointer
bit, and each comes twice, three core cycles apart, because the link
edge before the crossing samples one of six pointer values.

.. table:: Episodes of the pause release test

   ===============  ===============  =================================
   Threshold        Slot freed       Pointer bit that changes there
   ===============  ===============  =================================
   321              0                set-up, behind the frame header
   257              1                8
   257              0 and 2          7
   257              3                9
   377              any              3
   369              any              4
   353              any              5
   321              any              6
   ===============  ===============  =================================

Bits 0 to 2 change every few words and are crossed in every episode.
The test is left out at ``TAG_DEPTH`` 2, where a lane stays paused by
its one queued tag. The absolute count of three edges is not checked,
because the freeing edge of a slot is known only up to one offset per
row and episode.

The first form of the check only asked the eight windows to overlap.
It caught survivor 2 but not 21 (section 9.5): the link and core periods
differ by 0.13 ns over 258 core cycles, so for the last lane of a row a
fall one link cycle early still left a sliver of overlap with the lanes
of the same parity. The check now needs a ``clk_core`` edge of the
restart's lattice inside the overlap.

9.3 Random start states
-----------------------

Survivors 12 and 15 drop the reset of ``u_link_control.peer_seen`` and
``u_link_shadow.ack``. Runs ``resets``, ``reset_sweep`` and
``registers`` now start from Verilator's random contents
(``+verilator+rand+reset+2`` with seeds 11, 12 and 13), in
``design.json`` and in ``TB_RUNS`` (written ``resets:11`` and so on).
The power-up reset is asserted before the first clock edge, released for
two edges of each clock and asserted again, so that every reset
synchronizer output falls once. With that alone, ``reset_sweep`` and
``registers`` stopped on an assertion in 13 of 14 seeds and from the
all-ones start.

.. code-block:: text

   [1459000] %Error: jfa_link_lane.sv:415: Assertion failed in jfa_tb.dut.g_chip[0].u_link_lane: 'assert' failed.

The scan enable stages are cleared asynchronously while ``scan_mode``
is low (block specification, section 9), and no clock reaches them in
the functional modes. A simulator applies that clear only when ``scan_mode``
falls, so a stage that started at 1 kept its group's clock gates open,
and the write pointers counted without writes. In silicon the clear is a
level and the stages are 0. The bench now raises ``scan_mode`` while
every functional clock is high and lowers it while every one is low, with
the resets asserted, so that the clock multiplexers make no rising edge.
Seeds 1 to 5, 12 and 13 of ``registers``, its all-ones start, seed 11 of
``resets`` and seed 12 of ``reset_sweep`` then passed. The RTL was not
changed.

9.4 Runs
--------

The runs below were made on the RTL of commit 7ccb6c0 with the bench of
commit 729d0fa. The first mutant run, on the bench of commit 21a8aee,
still had the interval check of section 9.2 and no random starts in the
sign-off list. A mutant run on the bench before these changes was
started with ``--out build/signoff_mutants_before`` and stopped during
its bench build, to stay within the thread budget. Its figures are
taken from section 4.3, which ran on the same RTL with the same draw.

The two sign-off runs were ``signoff run signoff/jerboa_fa.toml -j 2
--only lock,design,bench,mutants`` with the ``--out`` folders named in
the table below.

.. table:: Runs made

   ===================================  =======  =================================================
   Run                                  Bench    Result
   ===================================  =======  =================================================
   ``build/signoff_mutants_after``      21a8aee  bench PASS (18 of 18), mutants 27 of 30, 19 of 20
   ``build/signoff_mutants_final``      729d0fa  bench PASS (18 of 18), mutants 28 of 30, 19 of 20
   ``make -f tb/tb.mk bench``           729d0fa  12 of 12 pass, 28.2 s of runs
   ``make -f tb/tb.mk bench-fault``     729d0fa  5 of 5 faults caught
   ``make -f tb/tb.mk bench``, depth 3  729d0fa  12 of 12 pass, 28.9 s of runs
   ===================================  =======  =================================================

Both mutant runs ended in ``SIGNOFF FAIL`` only on the item
``pending/all``, which asks for the row ``jerboa_fa:mutants:all`` to be
removed from ``signoff/pending``. The row is now removed. The sign-off
bench check noted that the twelve runs took 42 s together on the loaded
machine, over the 40 s that it asks for. ``make bench`` took 28.2 s a
little later with less load. Run ``pause`` grew from 297 us to 737 us of
simulated time and ``bist`` from 249 us to 341 us.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1513 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   FAIL  mutants      2 of 3 items passed, 1884 s
           fail pending/all: nothing fails under the pending row jerboa_fa:mutants:all: remove the row

``make bench-fault`` has two new cases, ``release`` (the pause monitor
sees ``link_pause[5]`` one link cycle late) and ``stuck`` (chip 15's
SRAM leaves out the stuck cell that the bench expects), in
``tests/cases/jfa_tb_fault.svh``.

.. code-block:: text

   release: fault caught: BENCH FAIL at 350.259 us: pause release, slot 0, PAUSE_THRESHOLD 321: the falls of link_pause on row 0 do not follow the read order to the link cycle
   stuck: fault caught: BENCH FAIL at 341.000 us: BIST with bit 2 of word 107 stuck at 1 in chips b640: BIST_STATUS reads 36400006 after BIST, expected b6400006

9.5 Mutant figures
------------------

The figures before and after the new tests are listed below. The
columns ``after`` and ``final`` are the two runs of section 9.4.

.. table:: Mutant figures with the new tests

   ===========  ===========  =========  =========  =====
   Draw         Section 4.3  ``after``  ``final``  Bar
   ===========  ===========  =========  =========  =====
   all          25 of 30     27 of 30   28 of 30   26
   control      18 of 20     19 of 20   19 of 20   14
   ===========  ===========  =========  =========  =====

.. table:: Survivors of section 4.4 in the two runs

   ======  ================================  ============================  ============================
   No      Change                            ``after``                     ``final``
   ======  ================================  ============================  ============================
   2       Lane 5 pointer bit 3 stage 1      caught by ``pause``           caught by ``pause``
   12      ``peer_seen`` without reset       survived                      survived
   15      ``u_link_shadow.ack`` without     survived                      survived
           reset
   20      Chip 15 ``bist_fail`` stuck at 0  caught by ``bist``            caught by ``bist``
   21      Lane 6 pointer bit 9 stage 1      survived                      caught by ``pause``
   106     March C- reads never issued       caught by ``bist``            caught by ``bist``
   108     Lane 5 ``crc_ok`` on every word   survived                      survived
   ======  ================================  ============================  ============================

.. code-block:: text

   BENCH FAIL at 500.258 us: pause release, slot 2, PAUSE_THRESHOLD 377: the falls of link_pause on row 0 do not follow the read order to the link cycle
   BENCH FAIL at 425.779 us: pause release, slot 3, PAUSE_THRESHOLD 257: the falls of link_pause on row 0 do not follow the read order to the link cycle
   BENCH FAIL at 340.840 us: BIST with bit 2 of word 107 stuck at 1 in chips b640: BIST_STATUS reads 36400006 after BIST, expected b6400006

The lines above are mutants 2 and 21 in the final run and mutant 20 in
the first. Both bars are met.

9.6 Survivors left and what was not run
---------------------------------------

Survivors 12 and 15 stay, also with the random starts. The mutant check
runs every run from an all-ones start, and the three runs of section 9.3
replace that by their own random start. The reasons of section 4.4
still stand. Survivor 108 of the control draw also stays, for the reason
given there.

Not run with the new bench: coverage, the gate-level runs, the bench at
``TAG_DEPTH`` 2 and the shift workload. At ``TAG_DEPTH`` 3 ``make bench``
passed all twelve runs (``TB_EXTRA=+define+JFA_TAG_DEPTH=3``). The
gate-level runs will use the new SRAM model. In the three runs with a
random start, their own ``+verilator+rand+reset+2`` follows the
gate-level check's start option, so those runs do not also start from
all ones. At ``TAG_DEPTH`` 2 the pause release test is left out.

10 Function checks on the read path RTL
=======================================

The sign-off's function checks were run on commit 8a2780c, which holds
the read path change of commit e6d5adf and the tests of section 9, with
``signoff run --only lock,design,bench,mutants,coverage`` at two cores
(``build/signoff/function_main``). The mutant draw follows the RTL, so it
differs from that of section 9.

.. table:: Function checks on commit 8a2780c

   ==============================  ==================================
   Check                           Result
   ==============================  ==================================
   bench                           PASS, 18 of 18, 2615 pixels per kcycle
   coverage, lines                 99.29% (1,113 of 1,121)
   coverage, branches              98.57% (483 of 490)
   mutants, all modules            28 of 30 (93.3%, bar 85%)
   mutants, control                18 of 20 (90%, bar 70%)
   ==============================  ==================================

The survivors over all modules are the dropped resets of
``u_link_control.peer_seen`` and ``u_link_shadow.ack`` (as before, from
random starts too), and in control a stuck CRC word compare in chip 5's
lane and a stuck ``drop_popped`` in chip 14's reader. The latter two are
listed here and have no test yet.

11 Chip disabled while its head is matched
==========================================

Review row D3 (``doc/design_review.rst``, section 4) had no covering run.
A reader whose chip is disabled drops its matched head on its own two
cycles after its ``run`` falls. The aligner sees the status two cycles
late, so it can still release the chip with a ``release_drop`` in the
first, second or third cycle after that fall. Since commit e6d5adf the
reader ignores a release pulse in the cycle after its own drop. Without
that rule the pulse in the third cycle pops the next head as well.

11.1 Test
---------

Run ``registers`` now ends with a sweep of thirteen trials. Chip 5 sends
each pair of lines one line ahead of the other chips, and its second line
of the pair has a CRC error, so it holds both tags when the others end
the first line. A ``CHIP_ENABLE`` write disables chip 5 at a ``clk_reg``
edge 66 to 114 ns after the link edge that takes the others' last word,
in steps of 4 ns, and a second write enables it again 1 us later. The
bench chooses the start of each trial so that a ``clk_reg`` edge falls
within about 0.6 ns of the wanted offset.

Chip 5 may be present or missing in the first line of each pair, must be
missing in the second, and ``TAGS_BAD`` must rise by one in each trial.
A second pop of a disabled reader takes a tag that the reader would drop
anyway, so a good tag lost that way does not show at the ports. A tag
with a CRC error is counted in ``TAGS_BAD`` when it is dropped, also
while its chip is disabled, because the interface datasheet (section
4.1) leaves out of the count only the tags dropped during
resynchronization, with RUN at 0 or during BIST. This makes the second
pop visible.
After the sweep two lines on every lane must have chip 5 present, and
every counter must read the bench's count.

The range was placed with a wider sweep (-200 to 150 ns in steps of
10 ns) of a copy of the bench in the build folder, which also printed
the ``run``, pops and release pulses of chip 5's reader. That copy is not
committed. The run fails if the sweep no longer starts four core cycles
before the first edge that lets chip 5 take its head, so a change of the
design's latencies shows. A step of 4 ns and the drift of the link edges
against ``clk_core`` (up to 1.7 ns between trials) stay under one core
cycle, so no cycle of the window is skipped.

11.2 Cycles reached
-------------------

The same copy, run with the committed sweep and the seed of the sign-off
list (``+verilator+rand+reset+2 +verilator+seed+13``), gave the offsets
and outcomes of the committed run. The trials are listed below, where
``r`` is the first core cycle with ``run`` low at chip 5's reader.

.. table:: Trials of the sweep

   ===============================  =========  ======================================================
   Offset of the write edge (ns)    Chip 5     Reader of chip 5
   ===============================  =========  ======================================================
   66.28, 69.79, 74.56, 81.59       missing    Own drop at r + 2, no release pulse
   78.07, 86.36                     missing    Own drop at r + 2, ``release_drop`` at r + 3 ignored
   89.87, 93.38, 101.67             missing    Own drop and ``release_drop`` at r + 2, one pop
   98.15, 106.44                    missing    ``release_drop`` at r + 1, before the own drop
   109.95, 113.46                   present    ``release_take`` at r
   ===============================  =========  ======================================================

Each of the three cycles of the window is reached at least twice. The
cycle does not follow the offset in order, because the link edges drift
against ``clk_core`` from trial to trial. The bad tag of the second line
was dropped and counted four cycles after the first pop in every trial.

11.3 Fault case
---------------

``tests/cases/bench_release_after_drop.sed`` removes the rule from a copy
of the reader in the build folder, and ``make bench-fault`` builds the
bench on that copy and runs ``registers`` with the seed of the sign-off
list. The case passes when the run fails on ``TAGS_BAD``. The first two
failures are the trials whose ``release_drop`` falls in the third cycle
(78.07 and 86.36 ns in the table above), where the second pop took the
bad tag uncounted. The count is checked against the number of trials, so
every later trial fails too.

.. code-block:: text

   [294.113 us] disable sweep: clk_reg edge 78.07 ns after the last word of line 16, chip 5 missing, TAGS_BAD 3
   BENCH FAIL at 294.113 us: chip disabled while matched, clk_reg edge 78.07 ns after the last word of line 16: TAGS_BAD reads 3, expected 4
   [322.030 us] disable sweep: clk_reg edge 81.59 ns after the last word of line 18, chip 5 missing, TAGS_BAD 4
   BENCH FAIL at 322.030 us: chip disabled while matched, clk_reg edge 81.59 ns after the last word of line 18: TAGS_BAD reads 4, expected 5
   [351.665 us] disable sweep: clk_reg edge 86.36 ns after the last word of line 20, chip 5 missing, TAGS_BAD 4
   BENCH FAIL at 351.665 us: chip disabled while matched, clk_reg edge 86.36 ns after the last word of line 20: TAGS_BAD reads 4, expected 6

The lines, the missing flags and the other chips' lines were right in
every trial of the faulty copy, as expected from the argument in
section 11.1.

11.4 Runs
---------

The runs below were made on the RTL of commit e6d5adf with the bench of
commit 67f45e0 and the fault case of commit c3e91f9, built with
``TB_THREADS=3`` into ``build/tb/sweep``. The bench before the change was
built into ``build/tb/base`` from commit 1829b70.

.. table:: Runs with the sweep

   ==========================================================  ==========================================================
   Command                                                     Result
   ==========================================================  ==========================================================
   ``make -f tb/tb.mk bench``, bench before the change         12 of 12 pass, 30.6 s, ``registers`` 1.1 s (19,645 cycles)
   ``make -f tb/tb.mk bench``                                  12 of 12 pass, 40.5 s, ``registers`` 4.7 s (70,405 cycles)
   ``make -f tb/tb.mk bench-fault``                            6 of 6 faults caught
   ==========================================================  ==========================================================

The two ``make bench`` runs were made at different loads of the machine,
and every run took longer in the second. The sweep adds 50,760 core
cycles (441 us) to ``registers``, about 3 s at the load of the first run,
which brings the twelve runs near the 40 s that the sign-off bench check
asks for. The workload still prints ``FIGURE pixels_per_kcycle 2615``.

At ``TAG_DEPTH`` 2 (``TB_EXTRA=+define+JFA_TAG_DEPTH=2``, build folder
``build/tb/sweep_depth2``) eleven runs passed and ``registers`` failed.
A lane pauses there after one queued tag, so chip 5 cannot start its bad
line before its first line is released. Its lines fell behind the
schedule of the sweep, the trials lost their place against the release
(offsets of up to 14.8 us), and the counters differed from the bench's.

.. code-block:: text

   BENCH FAIL at 242.082 us: chip disabled while matched: line 00000a00/10 was not sent on both streams within 40.0 us
   BENCH FAIL at 612.000 us: chip disabled while matched: register 30 reads 60 (0000003c), the bench counted 0

The sweep cannot reach the case of D3 at that depth, so it is now left
out there, as the pause release test of section 9.2 is. The runs at
``TAG_DEPTH`` 4 above were made before this guard, which holds at that
depth. With the guard, ``make -f tb/tb.mk bench`` at ``TAG_DEPTH`` 2
(``build/tb/sweep_depth2_guard``) passed 12 of 12 runs in 28.6 s.

Not run: the sign-off bench, mutant and coverage checks, the gate-level
runs and the bench at ``TAG_DEPTH`` 3.
