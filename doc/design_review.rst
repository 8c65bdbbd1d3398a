.. --------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their cover
.. --------------------------------------------------------------------

=====================
Jerboa-FA plan review
=====================

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown by a failing case, the plan was
fixed, and a test or run covers the fix. The runs named are recorded in
``runs/``.

1 Findings of the first review
==============================

.. table:: First review

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   R1    high      A BIST start lands within a cycle of a lane's    BIST only from a stopped data path: handshake,   Bench ``test=bist`` (BIST in mid-traffic,
                   SRAM write. Writes during the march are lost     links paused at packet end, memory enables low,  result and restart, stuck cells reported
                   and corrupted lines are released afterwards.     ``BIST_EN`` from a core flop with an idle cycle  per chip). Assertion in ``jfa_fifo_sram``
                                                                    on each side, FIFOs cleared on exit.             on the enables around each ``BIST_EN``
                                                                                                                     change.
   R2    medium    ``B_DOUT`` is timed only from ``B_CLK``, so a    ``B_BIST_CLK`` joined to the ``B_CLK`` net.      ``bist`` mode timing at slow, paths from
                   BIST read launched by ``B_BIST_CLK`` is never                                                     ``B_DOUT`` to the collars.
                   timed.
   R3    high      A time-out counted from an empty queue releases  The time-out starts when the first enabled chip  Bench ``test=skew``: skew below the
                   every line with all chips missing.               shows a decided status for the next line.        time-out with no chip missing, one dead
                                                                                                                     chip enabled and masked.
   R4    high      A header bit error turns line 10 into line 138,  A head tag that failed its CRC or length check   Bench ``test=errors``: flipped header
                   which stays at the head and holds the chip out   is dropped before the compare.                   bit, chip missing for that line only.
                   for 128 lines.
   R5    high      ``scan_en`` and the scan-mode reset reach four   Captured on ``clk_shift0`` and passed along      ``capture`` and ``shift`` timing at both
                   groups whose clocks rise 10 ns apart.            flops on the later shift clocks. Each group      corners. Scan shift simulation on the
                                                                    takes its own stage.                             final netlist.
   R6    high      East outputs against the clock pin have 2.78 ns  ``clk_core`` enters on the east edge between     ``func`` output slack on ``axis*`` at slow.
                   for insertion, clock-to-output and wire. From    rows B and C. The east port registers sit on a   Insertion delay script.
                   the south edge the trunk alone is too long.      branch of their own behind a copy of the row
                                                                    multiplexer, about 1.5 ns after the pin at
                                                                    slow.
   R7    medium    Six overhead words and one idle word cap the     Framing of three header words, one CRC word and  Bench ``test=workload``,
                   throughput under 2,600, and a window of          one idle word. The figure is counted between     ``FIGURE pixels_per_kcycle``.
                   arbitrary phase misreads the bursty output.      releases sixteen lines apart.
   R8    medium    At ``TAG_DEPTH`` 3 a Gray pointer counts modulo  Johnson code of ``2 x TAG_DEPTH`` states.        ``make bench-depths`` (2, 3 and 4).
                   6 and its wrap changes three bits.                                                                Assertion in ``jfa_tag_queue`` on every
                                                                                                                     synchronized pointer step.
   R9    medium    After a core reset alone the shadows return to   The register block sends every shadow again      Bench ``test=resets``: non-default
                   defaults while the registers read the old        when a domain leaves reset. The domain stays     configuration, core and link resets in
                   values.                                          closed until the reload is done.                 mid-traffic, configuration kept.
   R10   medium    The spine cannot carry eight head tags per row   Head tags compared in each reader, two status    Global route with no overflow in the
                   with pops, BIST and configuration.               bits per chip. Crossings sized from a counted    crossings, congestion map in ``runs/``.
                                                                    list.
   R11   medium    SRAM input hold of 1.0 to 1.2 ns at slow on      Port B write pins and masks tied. SRAM clock     Hold slack at slow and fast in every
                   1,800 pins costs about 6.5% of cell area in      pins on an early branch. Hold budgeted at 6%.    mode. Hold buffer area script.
                   delay cells.
   ====  ========  ===============================================  ===============================================  ===========================================

2 Findings of the second review
===============================

.. table:: Second review

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   S1    high      The scan enable stages have no clock in the      The stages are cleared asynchronously while      Gate-level runs from random and all-one
                   functional modes. One that powers up at 1 puts   ``scan_mode`` is 0.                              starts. Four-state simulation of the
                   its whole group into shift.                                                                       control outputs after reset.
   S2    high      When the next line is corrupted on every         A newer head counts as a decided missing chip,   Bench ``test=errors``: one line corrupted
                   enabled lane, every chip is newer, none of the   and a release with no chip present skips the     on all sixteen lanes, the next line
                   release rules applies and the links stay         line.                                            follows.
                   paused for good.
   S3    medium    A silent enabled chip costs a full time-out on   A chip that timed out is excused until its next  Bench ``test=skew``: silent chip, the
                   every line, so the other fifteen links are       valid tag.                                       release rate of the others kept.
                   paused about half the time.
   S4    high      A reset shorter than the other domains' clock    Each in-reset flag is held until both other      Bench ``test=resets`` at the minimum
                   periods goes unseen, the register block never    domains acknowledge it, after a settle count.    lengths, and the reset sweep over every
                   reloads and the core waits for good.             Each reset has a stated minimum length.          cycle of a handshake, both from random
                                                                                                                     start states.
   S5    medium    A link reset while a line is on the stream       Only a core reset drops ``tvalid``. After a      Bench ``test=backpressure``: link reset
                   either withdraws ``tvalid`` before the transfer  link reset the released line completes with      with ``tready`` low in mid-line.
                   or sends a cut line as complete.                 zero pixels and ``tuser`` at ``tlast``.
   S6    medium    The tester cannot know the phase of the divided  The divider starts through a synchronizer on     Bench ``test=shift_random`` checks
                   shift clocks, since only ``clk_test`` is at the  ``clk_test``, and ``scan_phase`` marks the       ``scan_phase``. ``capture`` and ``shift``
                   boundary and the divider start is not timed.     rise of ``clk_shift0``.                          timing of ``scan_phase``.
   ====  ========  ===============================================  ===============================================  ===========================================

3 Findings of the floorplan change review
=========================================

The global route trial of the first floorplan overflowed, and the common
logic was moved from the central band to the east strip. The change was
reviewed in the same way as the plan. Row F1 is the case that caused it,
and row F4 was found when the chains were first stitched.

.. table:: Floorplan change review

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   F1    high      The route trial of placement P4 overflows by     The aligner, status counters, BIST sequencer,    Global route trial with no overflow over
                   70,005. Slice logic without a unit is placed in  domain control and shadows sit in the east       rows B, C and D, congestion figures in
                   the central band near the aligner, so the tag    strip. Rows B and C stand back to back and the   ``runs/``.
                   entries and head tag of a slice cross its own    space between them is closed to cells.
                   SRAM row.
   F2    medium    Closing the band does not tie unassigned logic   Cells without a unit are moved to the mean       Global route trial over rows B, C and D.
                   to its slice. Behind row D the south strip       position of the cells they share small nets
                   offers 236 vertical tracks per layer west of     with, after the units are folded into their
                   the east strip, against about 290 nets of two    regions.
                   slices' head multiplexers.
   F3    low       Two RTL comments and row R6 still named the      Text corrected.                                  Search of ``rtl/`` and ``doc/`` for the
                   central band.                                                                                     band.
   F4    low       Sixteen chains within one flip-flop of each      Chains are equal within their group, and groups  ``make check-floorplan`` (chain lengths
                   other need groups within four flip-flops, and    hold a quarter within 2%. Two sub-trees changed  per group, group shares).
                   no grouping of whole sub-trees (307, 213, 732,   group to bring the worst group from 3.4% to
                   477, 198, 97 and 32 flip-flops) gives that.      1.8%.
   ====  ========  ===============================================  ===============================================  ===========================================

4 Findings of the read path change
==================================

Layout R4 missed setup on the paths between the readers and the east
strip (``runs/paths_r4.rst``). The read select, the reader compare and
the aligner inputs were restructured in commit e6d5adf. The rows below
keep the cases in the same form. Section 5 holds the review of the
change. Layouts R5 and later are built from it.

.. table:: Read path change

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   D1    high      On R4 the row 1 merge lane's chip select         Each reader drives 0 when it was not read, and   ``make bench`` and the sign-off bench check
                   reaches its eight-way multiplexer through        the lane ORs the eight readers into              on commit e6d5adf (12 runs, 2615 pixels per
                   ``sg13g2_buf_1`` buffers whose last gates drive  ``beat_data``. Read latency and the eight        kcycle as before). The ``bist`` run covers
                   0.5 to 1.1 mm. Setup misses by 1.30 ns at slow.  credits are unchanged.                           the reader compare. Layout timing: R5 and
                                                                                                                     R7 (``runs/signoff.rst``).
   D2    high      On R4 the compare of chip 15 misses by 1.14 ns   The key compare is registered in the reader,     ``make bench`` on commit e6d5adf, runs
                   and the status of chip 4 to the release by       and the statuses and row buses at the            ``skew``, ``errors`` and ``resets``.
                   0.83 ns, with wires of up to 1.3 mm in the same  aligner's inputs. The hold-off grows from four   ``make model``, cycle model with the reader
                   cycle as the logic.                              to six cycles.                                   stages (hold-off 6 and 5 pass, 4 fails).
                                                                                                                     Layout timing: R5 (``runs/signoff.rst``).
   D3    medium    With the status two cycles older at the          The reader ignores a release pulse in the        Bench ``test=registers``: chips 5 and 14
                   aligner, a chip disabled while its head is       cycle after a drop of its own.                   (one in each row) disabled by writes swept
                   matched drops the head itself, and a                                                              across the release in steps of 4 ns, each
                   ``release_drop`` from the old status one cycle                                                    bad next tag counted once in ``TAGS_BAD``.
                   later pops the next head.                                                                         ``make bench-fault``: the run fails on
                                                                                                                     readers without the rule, on every chip
                                                                                                                     and on chip 14 alone. In six more trials,
                                                                                                                     one core cycle before the release at
                                                                                                                     ``PAUSE_THRESHOLD`` 256 to 251, both
                                                                                                                     pauses must fall on one link edge, and
                                                                                                                     the run fails on a chip 14 reader that
                                                                                                                     ignores release drops.
   ====  ========  ===============================================  ===============================================  ===========================================

5 Findings of the closure review
================================

The read path change of section 4 (commits e6d5adf to 034e8b0) and the
two clock stage changes that followed it were reviewed in the same way
as the plan. The clock stage changes clone every clock gate whose
loads spread over 400 um (commit e65425e), and hang the stream port
gates and the ungated east port registers on ``sg13g2_buf_16`` branches
behind a copy of each row multiplexer (commit a8df40c). The RTL cases
were worked cycle by cycle, and those of the reader were also run in a
directed simulation of two readers against models of their SRAMs and tag
queues, which is not kept in the repository. The clock cases were worked
from the constraints of each mode and read from the database of clock
stage trial C23. That trial is the stage of commit a8df40c on the
placement of layout R4, timed here with placement parasitics.

The cases below were found sound and have no row.

- Each reader drives a word for exactly one cycle. Two readers read in
  consecutive cycles (chip 7 and then chip 0 of the next line, with no
  gap between them), a gap, a missing or lost chip and a request without
  a released slot all gather the right word or 0.
- A BIST read loads ``read_data`` in the cycle that the collar compares,
  for reads in every other cycle and back to back, and a stuck 1 in an
  r0 read sets ``bist_fail``.
- After a link reset in mid-line, the beats requested before the reset
  carry their words and the later ones are 0, as before the change.
- The aligner can act on the matched status of a chip disabled while
  matched in the first, second or third cycle after the reader's ``run``
  falls, and the hold-off allows one release in that window. No release
  can fall inside a hold-off, because a decision needs it at zero. A
  ``release_drop`` in each of these cycles pops the head exactly once.
  Without the rule of row D3, the pulse in the third cycle also pops the
  next head, which is the case of D3.
- ``make -f tb/tb.mk bench-depths`` at ``TAG_DEPTH`` 2 and 3 passes 12 of
  12 runs at each depth, with 2615 pixels per kcycle.
- The copy of a row multiplexer shares its select net, so the case
  analysis of every mode selects the same clock at both. On C23 the
  balance brought each copy to its shift group (skew 0.446 ns in group 0
  and 0.541 ns in group 3, which hold rows 0 and 1), and the clock pin
  slew of the stream registers is at most 52 ps at slow.
- The gating checks of the cloned gates are timed, and were read in
  ``func`` and ``capture``. On C23 the worst ``GATE`` setup of a copy is +0.107 ns in ``func`` at slow
  (row 1 port gate), and the worst hold of a copy's ``GATE`` or ``SCE``
  in ``capture`` is +1.086 ns at slow.
- The stream registers are listed under ``[[timing.offset]]``, so the
  sign-off's spread check of port registers does not judge them, and
  their ``func`` budget is held against the clock pin.
- The cloned cells are written into the database, so LVS compares the
  layout with a netlist that holds them.

Equivalence with the synthesized netlist and the gate-level runs were
not run on C23, and no layout has been built from either change. The
findings are listed below. Row C1 breaks the stream ports and must be
fixed before the next layout is built. The other rows do not block it.

.. table:: Closure review

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix proposed                                     Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   C1    high      The east port branch takes a stream register as  Collect the port gates and the ungated port      Clock path trace of the C23 database
                   gated only when a clock gate drives its clock    registers from the placed netlist before the     against its placed database: of the 10,618
                   net itself. After the tree builder a buffer      tree builder runs, or follow each register's     flip-flops, the 142 behind ``u_port_gate``
                   stands between each port gate copy of two or     clock path through tree buffers to the row       have lost their gate, and every other keeps
                   more loads and its registers, so on trial C23,   multiplexer. The stage then checks that every    its gate and multiplexer. To be run on the
                   142 of the 148 ``port_word`` registers of the    register has the same clock gate on its clock    next layout: the stage's gate check,
                   two rows lose their gate and hang straight on    path as in ``8_place.odb`` and stops if one      ``equiv``, and ``test=backpressure`` on the
                   the port branch buffers, and 30 of the 36 port   differs. Port gate copies take eight registers   final netlist, whose bench fails on a word
                   gates clock no register. These registers then    each (the widest gap split left copies of one    that changes while ``tready`` is low.
                   load in every cycle, so while ``tvalid`` is      to eight on C23).
                   high and ``tready`` low the word on
                   ``axis*_tdata`` changes before it is taken.
   C2    medium    The chains are stitched before the clock stage,  Stitch the port registers of each row as a       ``shift`` and ``capture`` hold at fast on
                   when the stream port registers still belong to   sub-tree of their own, one run per row with a    the next layout, and the scan shift
                   the row sub-tree, so the 98 chain hops between   lockup latch at each end, so that the chains     simulation through every chain.
                   them and the other row registers have no lockup  follow the clock structure that the clock stage
                   latch. The port branch then clocks them from a   builds. Otherwise section 9 of the
                   multiplexer copy whose shift insertion is        specification must name the exception and the
                   matched to the group on its mean only. On C23    hold margin that covers it.
                   these hops hold in ``shift`` by 0.030 ns at
                   fast, on placement parasitics, where a latch
                   would give half a shift period.
   C3    low       The cycle model has the aligner's input          Add the two reader stages to the cycle model     ``make model`` on commit 6eecdf8, with the
                   register and a hold-off of four, but not the     and run it with hold-offs of six, five and four  reader stages: hold-offs of six and five
                   reader's head copy and key stages, so its        (pass, pass, fail), so that the spare cycle      pass (``cycle``, ``cycle_hold_off_5``), and
                   result (three passes, two fails) does not bear   rests on a run and not on a count.               four stops on "aligner decides on a status
                   on the RTL's six. Counted on the RTL, a reader                                                    of an older line" (``cycle_hold_off_4``).
                   that pops at a release shows its next head in                                                     Progress is checked at 3 lines a frame
                   the aligner's register six cycles after the                                                       only (``runs/model_checking.rst``,
                   decision, so five is the least safe hold-off.                                                     section 3.9).
                   At four, a chip that did not pop and shows
                   ``MATCH_FULL`` in the fifth cycle releases the
                   next line with every popped chip missing. No
                   bench run reaches that cycle.
   C4    low       Section 9 of the specification still gives one   Describe the port branch, the copy and the       ``make check-clock-tree`` on the next
                   multiplexer per sub-tree, the east port          cloning in section 9 of the specification, and   layout.
                   registers on the row multiplexers, and gates     give one figure for the lead of the east port
                   lifted to their neighbours' insertion. The       registers in the specification,
                   multiplexer copy, the port branch and the gate   ``doc/signoff.rst`` and
                   cloning stand only in ``flow/cts.tcl``. On C23   ``scripts/clock_tree.tcl``.
                   the east port registers sit 0.940 ns ahead of
                   the core mean (1.738 against 2.678 ns at slow),
                   against the 0.5 ns that ``doc/signoff.rst`` and
                   ``make check-clock-tree`` print as the plan.
   C5    low       Section 4 of this review, ``runs/bench.rst``,    Name e6d5adf in those records.                   ``git show`` of every commit that the
                   ``runs/synthesis.rst`` and                                                                        records name.
                   ``runs/model_checking.rst`` name commit c85ed44
                   for the read path change. That commit is not in
                   the project's history, where the change is
                   e6d5adf.
   ====  ========  ===============================================  ===============================================  ===========================================

6 Findings of the setup path change
===================================

Layouts R5 and R7 repeat two setup paths of about twenty levels at slow,
and commits c5300f1 and 6ce05f6 shorten them without changing a cycle
(``runs/bench.rst``, section 12). Neither change alters the
architecture, and the rows below give each case with its cover.

.. table:: Setup path change

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   P1    medium    R5 misses setup by 0.297 ns at slow from a tag   ``head_valid`` is the inequality of the two      Sign-off bench, coverage and mutants on
                   queue's ``read_pointer`` through the Johnson     codes, which matches the distance for every      commit 6ce05f6 (``build/signoff/function``),
                   distance, ``head_valid`` and the reader's pop    pair of valid codes. Both pointers hold only     ``make bench-depths`` (2, 3 and 4).
                   into ``match_frame``.                            valid codes, and an assertion checks the         ``make assert-cases``:
                                                                    synchronized one outside read clears.            ``tag_queue_clear_bad_code``. Layout
                                                                                                                     timing: R8, setup met (+0.298 ns,
                                                                                                                     ``runs/signoff.rst``, section 18).
   P2    low       The ECO trials on R5 miss setup by 0.075 ns      The carry is a flip-flop loaded one count        Sign-off bench, coverage and mutants on
                   from ``timer_count[2]`` to ``timer_count[15]``,  ahead and cleared with the count, and an         commit 6ce05f6. ``make assert-cases``:
                   where the low byte's all-ones compare enables    assertion holds it to the all-ones compare.      ``aligner_late_carry``. Layout timing:
                   the high byte in the same cycle.                                                                  R8, setup met.
   ====  ========  ===============================================  ===============================================  ===========================================

8 Findings of the clock distribution review
===========================================

The clock plan of sections 9.3 to 9.5 of the specification (commits
812a0d3, 1fd0170 and 74af7b3) and the clock stage that builds it,
``flow/cts.tcl``, were reviewed against the constraints of the four
modes, ``signoff/timing.toml``, the scan scheme of sections 9.1 and 9.2
with ``flow/chains.tcl`` and ``scripts/scan_description.tcl``, and the
sign-off's rules for clocks, generated clocks and port registers. The
cases were worked on the database of clock stage trial C35, which is the
stage of commit 74af7b3 on the placement of layout R9. Its netlist was
traced from every multiplexer input to its source and from every
far-load branch to its loads. It was timed in ``func``, ``capture`` and
``shift`` at slow and fast in sessions of ``scripts/timing_session.tcl``,
with parasitics estimated from placement as ``make check-clock-tree``
reads a database before routing, and the shift arrivals were read once
more with the stage's own clock wire model (Metal4 and Metal5, both
corners in one session). Every hold figure below is from C35 before the
ECO stage. No routed layout, extraction, equivalence, LVS, gate-level
run or scan shift simulation was run on C35. The ``bist`` mode was read
only from the trial's clock tree logs, and the port budgets of
``capture`` and ``shift`` were not read, because these sessions read the
constraints before the mean clock arrival exists.

The cases below were found sound and have no row.

- Every ``clk_core`` input of a sub-tree multiplexer takes an even number
  of ``sg13g2_inv_16`` from the pin, six at the 20 column-node inputs and
  four at the two centre-node roots. Both channels take the same number
  of trunk stages, and a channel or half without taps is left unbuilt
  without changing a count. The shift paths hold no inverter but the
  drivers of groups 2 and 3, on whose outputs the shift clocks are
  defined. Group 3, whose sub-trees all lie in channel S, takes two spine
  buffers against three and is brought up by its delay cells.
- Each regional copy shares its original's select net and hangs on a
  column node of its own channel, on the trunk and on its group's shift
  tree. In ``func`` at slow the registers of the north roots arrive at
  2.27 to 2.46 ns (core common) and 2.22 to 2.30 ns (BIST), against 2.30
  to 2.58 ns and 2.21 to 2.53 ns at the main roots.
- The centre-node roots take ``clk_core`` at 1.18 and 1.21 ns, against
  1.51 to 1.58 ns at the column nodes. In ``func`` the paths between the
  main core common and BIST roots and the slices, and between the two
  core common roots, meet setup by 1.02 ns or more at slow and hold by
  0.15 ns or more at fast.
- All 34 lockup latches hold their input in ``shift`` at fast by 0.11 to
  0.78 ns. This includes the two on far-load branches and
  ``scan_lockup_2_2``, whose gate copy on branch ``clkfar_3`` clocks it
  0.68 ns after its source flip-flop.
- With the row multiplexers and their copies on the pin buffer, the
  stream outputs meet setup by 0.36 ns at slow and output hold by
  0.83 ns at fast in ``func``. The port registers average 1.495 ns of
  insertion at slow, against the 1.5 ns planned in section 12.5 of the
  specification.
- The divider outputs reach the four shift drivers and the two data
  buffers (``divider_data_0`` and ``divider_data_1``) alone, and the
  divider flip-flops hold by 0.27 ns or more at fast.
- The ``GATE`` pins of the cloned clock gates meet setup by 0.52 ns at
  slow and hold by 0.018 ns at fast in ``func``.
- The source check strips only the suffixes that the stage adds
  (``_copyN``, ``_port``, ``_north`` and ``_south``). No instance of R9's
  placed database ends in one of them, and the check found no register
  with a changed source on C35. The copies are cells of their original's
  function on their original's input nets, as are the port copies and
  gate copies of R9, whose sign-off passed ``equiv`` and LVS.
- 110 of the 159 split buffers took tree buffers below them, so most
  splits added a level to a whole sub-tree. The latest ``clk_core`` pin
  still arrives at 2.722 ns at slow, inside the 2.80 ns of section 9.5.

The scan enable and reset stages hang on their driver's net, at 1.1 to
1.3 ns in ``capture`` at slow against 3.55 to 4.22 ns for the scan
flip-flops of the groups. In ``capture`` at fast, 54 ``SCE`` pins and 12
``RESET_B`` pins miss hold or removal by up to 0.172 ns, which the ECO
stage's hold repair must cover.

The findings are listed below. None of them blocks routing the C35 clock
stage. Row K1 means that its routed layout cannot be expected to meet the
shift skew target, since group 0 reads 0.615 ns before routing, and rows
K2 and K3 should be fixed before the next clock stage trial.

.. table:: Clock distribution review

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix proposed                                     Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   K1    high      Section 9.3 gives a group's skew as the widest   Legalize each round's delay cells before the     ``make check-clock-tree`` at slow and fast
                   spread of one sub-tree plus the 0.08 ns step,    next reading, and read the arrivals as the       on the next clock stage trial and on its
                   because the balance brings the middle of every   check reads them, one corner at a time with the  routed layout, with every sub-tree's middle
                   sub-tree to one target. The stage printed its    mode's constraints and the same wire model.      printed by the stage.
                   latest middles within 0.014 ns of that target    Read every sub-tree's middle again after the
                   (3.682 to 3.693 ns against 3.679 ns). On C35,    timing repair, and stop the stage when the
                   read as ``make check-clock-tree`` reads it, the  middles of one group spread over a budget that
                   middles of one group spread over 0.19 to 0.30    section 9.5 states. Bring the row port copies
                   ns at slow and 0.14 to 0.42 ns at fast, and      to their group's middle together with the row
                   read with the stage's own wire model over 0.08   split, and check the register block at fast as
                   to 0.33 ns. In the stage's own model the latest  well as slow.
                   middles of groups 2 and 3 are the core
                   sub-trees of chips 13 and 15 (3.99 ns), whose
                   delay cells were measured stacked on their
                   multiplexer and then moved up to 84 um by
                   legalization. Put back on the multiplexer in
                   the same session, the cells give 3.76 and 3.73
                   ns, so legalization added 0.23 and 0.26 ns.
                   Group 2 at fast runs from 1.626 ns at the
                   register block, behind five stacked delay
                   cells, to 2.044 ns at chip 3's core. Without
                   the row 0 sub-tree, group 0 would still span
                   0.598 ns at slow, from the BIST root (3.622 ns)
                   to the row 0 port copy (4.220 ns), so the
                   planned row split alone does not meet the
                   budget of 0.55 ns.
   K2    medium    The far-load branches are built before the tree  Build the branches after the tree builder from   The stage report with each branch's driver,
                   builder, which then takes the first buffer of    the net of the buffer behind the multiplexer,    stages and loads, and a count of clock
                   each branch as a sink. On C35 all 19 branches    so that they start where the plan puts them.     buffers without a load, which must be 0.
                   hang below a tree buffer of the fourth or fifth  Leave the branch loads out of the gate lift, or  ``make check-clock-tree`` and the removal
                   level (``clkfar_8_1`` below                      lift the gate before its branch is built, and    checks of ``capture`` and ``shift`` at fast
                   ``clkbuf_5_10__f_g_row[0].row_clock``), not at   remove every ``clkfar_`` buffer without a load   on the next trial.
                   the multiplexer as section 9.4 states. Their 37  as the tree's own are removed. Section 9.4
                   loads are 24 row registers (the merge lanes'     should name the loads that take a branch, the
                   ``read_request`` and ``read_last`` beside the    merge lanes' request registers among them, and
                   readers, and the row reset synchronizers), 8     the plan should say how their insertion
                   clock gate copies, 3 BIST stop synchronizer      compares with their sub-tree's.
                   stages and 2 lockup latches, where section 9.4
                   names lockup latches. The gate lift then moves
                   each gate copy one level up its branch, onto a
                   buffer 414 to 695 um away, and leaves the last
                   ``sg13g2_buf_16`` of 8 branches without a load
                   (``clkfar_0_2`` to ``clkfar_12_2``). No step of
                   the stage removes them. The row 0 reset
                   synchronizer on ``clkfar_9_2`` has the worst
                   removal check of ``capture`` and ``shift`` at
                   fast (-0.136 ns before the ECO stage).
   K3    medium    The chain hops between a row sub-tree and its    Give these hops a lockup latch, either by        ``shift`` hold at fast on the next routed
                   port copy, and between the two roots of the      stitching the chains after the copies are made   layout, read for these hops by name, and
                   core common and BIST sub-trees, have no lockup   or by a latch that the clock stage places where  the scan shift simulation through every
                   latch and rest on the balance. On C35 in         a chain passes to a copy. Otherwise section 9.1  chain on its netlist.
                   ``shift`` at fast, before the ECO stage, 7 of    must name both exceptions with the margin of
                   the 78 port hops miss hold, all in row 1         the latest layout, and the ECO stage must be
                   (``skid_word[15]`` to ``axis_tdata[61]`` by      shown to repair them in ``shift`` at every
                   -0.018 ns), and 32 hold by less than 0.05 ns.    corner.
                   The regional hops hold by 0.107 ns (core
                   common) and 0.335 ns (BIST). At slow the row 0
                   port copy's middle lies 0.16 ns after its row's
                   (4.053 against 3.892 ns). Section 9.1 still
                   quotes the 0.030 ns of trial C23, and R9 read
                   its routed shift skews 0.25 to 0.76 ns over the
                   same estimate.
   K4    low       The shift balance stops after five rounds        Run rounds until none adds a cell, up to a       The stage report of the next trial, and a
                   whether or not the last round added a cell. On   stated limit at which the stage stops with an    copy of the C35 placement with one sub-tree
                   C35 every round added cells, the fifth cell of   error. Print the rounds that ran and every       made deeper than the limit, on which the
                   the register block (``clkbalance_64``) was       sub-tree's middle against the target after the   stage stops.
                   never measured, and the report reads "65 in 6    last round.
                   rounds" for five. A sub-tree that needs a sixth
                   cell is left short without a message. The
                   report prints only the latest middle of each
                   group, so it cannot show the spread of K1.
   K5    low       The trunk's stage count is made even for the     Make the count even for every tap level. At the  The stage's check on the next trial, and
                   column path only. The centre-node roots take     end of the stage, count the inversions from      the same check on a copy of the C35
                   the pin inverter and the trunk stages, four on   each multiplexer input to the ``clk_core`` pin   database with one trunk inverter removed,
                   C35, which is even only while each half-node     and to its group's shift driver, compare each    which it must stop.
                   path takes an odd number of stages (one, for     copy's inputs and select with its original's,
                   726 um against 800 um a stage). On a field       and stop on a difference.
                   whose half nodes lie over 800 um from the
                   centre, the core common and BIST roots would
                   take five inverters and an inverted clock. The
                   check at the end of the stage stops at the
                   first multiplexer above each register, so it
                   would pass that, and a copy whose inputs or
                   select were wired to another net.
   K6    low       Section 9.5 takes its figures from trial C35 in  Record trials C33 to C35 in ``runs/cts.rst``     ``runs/cts.rst`` section 15 (commit 00c0421)
                   ``runs/cts.rst`` section 15, which does not      section 15 with lines of the stage report and    records C30 to C36, and section 9.1 gives
                   exist, since that record ends with R9's picture  the clock tree logs at both corners, and give    the C35 margins of row K3; the search of
                   in section 14. Trials C33 to C35 stand only in   section 9.1 the C35 margins of row K3.           ``runs/`` was not made.
                   commit messages. Section 9.1 still gives the
                   port hop margin of C23.
   ====  ========  ===============================================  ===============================================  ===========================================

9 State of the covering runs
============================

The bench runs named above pass on the RTL of commit 7ccb6c0 at
``TAG_DEPTH`` 2 and 4, and the SRAM, tag queue and pause assertions are
shown to fire on bad inputs by ``make assert-cases``. The ``registers``
run that covers D3 passes on the RTL of commit e6d5adf at ``TAG_DEPTH`` 4
and fails on a copy of its reader without the rule (``runs/bench.rst``,
section 11). The global routes of layouts R2, R3 and R4 have no
overflow, which covers R10, F1 and F2. The floorplan check covers F4.
The gate-level runs from random and all-one starts pass on the
synthesized and the final netlist, and the four-state simulation finds
no unknown control output, which covers S1. The scan shift simulation
passes on every chain of R2, R3 and R4.

On layout R4, built by ``make signoff`` from commit 4333502
(``runs/signoff.rst``, sections 1 to 5), the ``bist`` timing misses only
on the ``func`` paths of the row 1 merge lane, and no path from
``B_DOUT`` is among its misses; an own timing session on R4 with the
nominal extraction reads +0.29 ns on the worst of them at slow. This
covers R2. The ``capture`` and ``shift`` modes now meet setup (+0.14 ns
at slow; R3 missed by 3.44 ns from the group 0 readers to the aligner in
group 1), and hold from ``scan_in`` no longer fails, but they miss hold by
0.25 ns at slow from ``reg_wdata[12]`` and by 0.29 ns at fast into the
aligner, so R5 is not yet covered. The stream outputs miss their budget
by 0.16 ns at slow on 33 of 216 ports, with the east port registers at a
mean insertion of 1.96 ns against the plan's 2.0 ns, so R6 is not
covered. The SRAM clock pins lead their drivers by 0.52 ns (``B_CLK``) and
0.63 ns (``A_CLK``) against about 0.7 ns, and hold buffers take 2.09% of
the cell area, inside the 6% budget of R11, but hold is missed by up to
0.29 ns at fast in ``func``.

On layout R5, built by ``make signoff`` in a clone of commit 1952dcd
(``runs/signoff.rst``, sections 12 to 15), the stream outputs meet their
setup budget in every mode, with the east port registers at 1.88 ns on
the mean at slow behind the copied row multiplexer, which covers R6 and
C4; ``axis0_tvalid`` misses its output hold by 0.005 ns at fast in
``capture`` and ``shift``.
The clock stage found no register whose clock gate or multiplexer had
changed, ``equiv`` passes, and the gate-level ``test=backpressure`` run
passes on the final netlist, which covers C1. No setup path between the
readers and the east strip misses on R5 (the worst setup path lies inside
chip 12's slice), which covers D1 and D2. The ``capture`` and ``shift``
modes now miss hold by 0.39 ns at typical between the link and core
sub-trees of a chip, on the synchronizers of the write pointers, so R5
is still not covered, and C2 has not been judged on a layout. C3 is
covered by the cycle model with the reader stages.

Clock stage trial C37 (commit 2b8f66d, ``runs/cts.rst`` section 15)
covers K2 and K4: its 19 far-load branches start at the root buffers and
none of their buffers is left without a load, and its balance ran four
readings and stopped when none added a cell. It covers K5: the stage now
makes the inverter count even at every tap level and checks every
multiplexer input and copy select at its end, and found none wrong on
C37. The same check is the sign-off script ``check-clock-inputs``
(commit fedbd76), which failed on C37's database with one trunk inverter
taken out, as its bad input case expects.
K1 is covered in part: C37 legalizes each round's cells before reading
them, every run of ``make check-clock-tree`` passes on its stage, and the
sub-tree middles still spread from 0.08 ns under to 0.24 ns over the
target. K3 and K6 are covered in part by section 9.1 of the
specification, which gives C35's hop margins; no lockup latch was added
and no routed layout has judged the hops. Layout R11 was built from the
C35 stage, before these changes.

10 Findings on R12's sub-trees and trial C38
============================================

The rows below come from reading R12's routed clock sub-trees one leaf
net at a time, trial C38's clock stage, and a first ECO round run on
R12's routed database with the routed shift balance (trial E13,
``runs/cts.rst`` section 17). Rows L7 and L8 come from R13's sign-off
timing and R14's ECO rounds (``runs/route.rst`` section 25). They were
not put to a separate review.

.. table:: Findings on the routed shift skew

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix proposed                                     Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   L1    high      Inside one sub-tree the branches differ in       A leaf balance in the clock stage: a delay cell  Trial C38's stage report (widest spread
                   depth. On R12 the far-load branches reached      ahead of each tree cell whose latest flip-flop   0.326 ns at its last reading) and
                   their flip-flops 0.2 to 0.4 ns before the rest   lies over 0.25 ns before the sub-tree's latest,  ``make check-clock-tree`` on the routed
                   of their sub-tree and gated registers came up    from the top down, leaving the latest, and so    layout R13.
                   to 0.5 ns after it, and row 0's sub-tree alone   the core insertion, where it is.
                   spread over 0.604 ns.
   L2    high      No estimate made before routing orders the       Read the shift sub-tree middles again in each    Trial E13 (first round on R12: groups at
                   sub-trees' shift inputs as the routed layout     round of the ECO stage on its extraction and     0.602, 0.554, 0.490, 0.723 ns at slow,
                   does: routing put the core common sub-tree's     add delay cells ahead of the early shift         R12 0.724, 0.706, 0.455, 0.627 ns) and
                   shift input 0.36 ns after the clock stage's      inputs there.                                    ``make check-clock-tree`` on R13.
                   estimate and the others 0.16 to 0.20 ns, so
                   the middles of one group end up to about
                   0.25 ns apart.
   L3    medium    The routed balance only adds delay, so an        Take the delay cells at their routed figures,    The middles in R13's second ECO round
                   overshoot stays, and the latest sub-tree sets    the small cell over its mean, so that the first  report and ``make check-clock-tree`` on
                   the target of all. On E13 ``sg13g2_buf_1`` took  round falls short and the second adds the        R13.
                   0.093 to 0.244 ns against 0.08 ns in the         rest.
                   table, and chip 13's link sub-tree came out
                   0.17 ns over the latest.
   L4    medium    Delay cells give about a third of their slow     None in the clock stage, which reads slow        ``make check-clock-tree`` at fast on R13.
                   delay at fast, where the wires of a late         only (its fast reading of a divided clock
                   sub-tree give about four fifths, so a sub-tree   mixes in the slow latency); judged on the
                   that takes many delay cells is early at fast.    routed layout, where R12 read 0.226 ns for
                   C38's group 2 reads 0.551 ns at fast before      the same group.
                   routing, from the register file sub-tree.
   L5    low       The ECO's delay cell ahead of a clock gate       Only where every register that it clocks keeps   R13's ECO report and its sign-off timing
                   moves every register of that gate later in all   0.30 ns on the paths that it launches after the  in every mode.
                   modes, shift included, and takes hold margin     delay; hold is repaired after it in every mode.
                   from their inputs.
   L6    low       A net that the ECO buffers is read on its old    The report says that such a net is read on its   Sign-off ``electrical`` on R13.
                   extraction in the same round, so that round      wire before the buffer; the second round, the
                   still reads the miss (E13: ``_55415_``).         final stage and the sign-off read it extracted.
   L7    high      The ECO reads the gate enables after the         Read setup on the extraction ahead of the        R14's and R15's ECO reports, and R15's
                   sizing, on the resizer's own estimate of the     sizing, and give each ``clk_core`` register or   sign-off timing in every mode and corner.
                   resized nets, which read R13's descriptor gate   gate under 0.35 ns delay cells ahead of its
                   copies at 0.30 ns or more; the first round's     clock pin, cut to the launched paths' room, the
                   extraction read copy 3 at +0.098 ns, and the     latest ``clk_core`` register and the shift
                   sign-off +0.255 ns. ``release_drop[5]`` on an    group's range.
                   early branch ended at +0.258 ns.
   L8    medium    A delay cell ahead of a clock pin moves its      The cut keeps each moved register within its     ``make check-clock-tree`` on R15 at both
                   registers' shift clock too, and takes from the   shift group's latest or its earliest and         corners.
                   group's skew margin. On R14 the cells came out   0.52 ns, with the cells at R14's readings
                   0.04 to 0.06 ns slower than their table          (0.31 and 0.25 ns).
                   figures, and group 1 read 0.466 ns in the
                   second round against the 0.45 ns allowed.
   ====  ========  ===============================================  ===============================================  ===========================================

Layout R13 (``runs/route.rst`` section 24, ``runs/cts.rst`` section 17.5)
covers L1, L2 and L4: ``make check-clock-tree`` passes on it in all
eight mode and corner runs, with shift group skews of 0.262 to 0.446 ns
at slow and 0.148 to 0.200 ns at fast. L3 is covered in part: its second
ECO round read the sub-tree middles 0.000 to 0.188 ns before the latest
and added no cell, since a need under 0.21 ns takes none, and the
round's report still counts such inputs as given cells. L6 is covered:
the sign-off's ``electrical`` check passes on R13 after four nets were
buffered. The same runs cover row K1 of section 8, whose covering run
is ``make check-clock-tree`` on a routed layout at both corners.

Layout R15 (``runs/route.rst`` section 25, ``runs/cts.rst`` section
17.6) covers L5, L7 and L8. Its ECO rounds put delay cells ahead of the
clock pins of both descriptor gate copies, ``release_drop[5]`` and six
``match_frame`` registers of chip 13, and its sign-off reads setup at
+0.341 ns in ``func`` and ``bist`` at slow, with the three endpoints of
L7 no longer among the worst. Hold was repaired after the cells in every
mode and reads +0.0959 ns at fast, on a link lane's SRAM data input that
the cells do not touch, 0.002 ns under R8's (``signoff/pending``).
``make check-clock-tree`` passes at both corners, with group 1's skew at
0.477 ns at slow against 0.380 ns on R13.

Layout R16 (``runs/route.rst`` section 26, ``runs/cts.rst`` section
17.7) is R15's flow with the ECO stage's hold margin raised from 0.10 to
0.11 ns, and covers L5, L7 and L8 as R15 does. Its second ECO round put
delay cells ahead of seven ``match_frame`` registers of chip 13, and its
sign-off reads setup at +0.304 ns at slow, at ``release_drop[5]``, and
hold at +0.1077 ns at fast, both over R8's (``runs/signoff.rst``
section 25). ``make check-clock-tree`` passes at both corners, with
group 1's skew at 0.478 ns at slow.

11 Findings of the aligner change
=================================

Rows A1 to A4 were found by simulations at the block's ports with legal
input on the RTL of commit c736dbd, and each is reproduced by the bench
run in its last column, which fails on that RTL and passes on the mended
one. The mends (commits 61c4ff1 and 3c5ecdd) were then reviewed against
the requirements and the specification by working concrete cases through
them, which gave rows A5 to A10. Rows A5 and A7 were then reproduced by
bench runs at the block's ports, mended in commit 1d9e5f6, and A11 was
found by the test of A7 at ``TAG_DEPTH`` 3 and A12 by the protocol
models. A11 and A12 were mended in commit eae68e9, and the models of that
rule gave A13. Rows A6, A8, A9 and A13 have no mend in the RTL.

.. table:: Aligner change

   ====  ========  ===============================================  ===============================================  ===========================================
   ID    Severity  Failing case                                     Fix                                              Covering test or run
   ====  ========  ===============================================  ===============================================  ===========================================
   A1    high      ``PAUSE_THRESHOLD`` 385, ``axis0_tready`` low    The release on ``MATCH_FULL`` and the status     Bench ``test=pause_stall``.
                   for 15,000 to 30,000 cycles while lines 03 and   are removed. A full chip is paused and loses
                   04 wait in merge lane 0. The row 1 chips take a  nothing, so it waits like any other.
                   fourth slot before their tag pause rises and
                   show ``MATCH_FULL``, so after the stall each
                   line is released at once, before chips 6 and 7
                   send line 08, which is then stale.
   A2    high      ``TAG_DEPTH`` 2, chip 2's lines 0b and 0c fail   As A1.                                           Bench ``test=crc_depth`` at ``TAG_DEPTH`` 2
                   their CRC. Chip 2 sends 0d and starts 0e before                                                   (``make bench-depths``).
                   its pause rises, fills its queue and releases
                   0d at once, while the other fifteen, unpaused
                   by the release of 0c, are still sending it.
   A3    high      A row held behind a stalled stream while RUN is  The acquisition's decision releases nothing.     Bench ``test=acquire_skew``.
                   0 falls a frame behind the other. At the         The aligner scans the matching chips for the
                   acquisition the OR of frames 5a01 and 5a02 is    oldest line-0 frame, sets N to it and releases
                   released as line 5a03:00 with every chip         it by the usual rules (specification, section
                   present.                                         4.4).
   A4    low       A link reset with tags queued clears the tag     The entries have no reset. They are read only    Bench ``test=link_reset_tags``.
                   entries at once, and each reader drops its       behind the write pointer.
                   cleared head as bad before its flush arrives.
                   ``TAGS_BAD`` rises by one per lane.
   A5    high      The resynchronization mask clears only on        A stale drop clears the mask, and an             Bench ``test=resync_crc`` (run
                   ``MATCH`` or ``NEWER``, and time-out marks       acquisition start clears every mark.             ``bist+resync_crc``).
                   outlive an acquisition. A chip whose first line
                   0 after a link reset fails its CRC and that
                   trails the others by 3 to 8 link cycles then
                   drops every later tag as stale and stays
                   missing until the next acquisition.
   A6    medium    A row held behind a stalled stream across a RUN  None. Section 4.4 of the specification states    None.
                   rise shows no line 0 by the decision, is marked  the outcome.
                   at the time-out and drops its backlog of lines
                   as stale.
   A7    high      ``TIMEOUT`` 1,500 after an acquisition that      A status shown in the first cycle after the      Bench ``test=acquire_timeout`` (run
                   found the rows a frame apart. The newer row      hold-off is that of a chip ahead, and starts a   ``basic+acquire_timeout``) at
                   shows ``NEWER`` after every release, so each     count to 65,535 cycles. The first later status   ``TAG_DEPTH`` 4 and 2.
                   line of the older row times out and is released  restarts it and times the others to
                   without it.                                      ``TIMEOUT`` (specification, section 4.3).
   A8    low       A chip disabled after the scan has read it can   None. Section 4.4 states that a chip is read     None.
                   set N to its frame. The chips of a newer frame   only if it is enabled when the scan reaches it.
                   then skip the lines up to theirs, which counts
                   in ``LINES_SKIPPED`` and loses no data.
   A9    low       Frames more than 2^15 apart, or a chip whose     None. Section 4.4 states that the frames must    None.
                   frame counter is offset, make the oldest frame   lie within 2^15 of each other.
                   depend on the scan order or pause the other
                   chips for as long as the offset.
   A10   low       Specification 4.3, 4.4 and 10.2 disagreed with   Sections 4.3, 4.4, 4.6 and 10.2 and the unit     ``make model``
                   the RTL on the marks at an acquisition's         notes rewritten. The bench line check no longer  (``runs/model_checking.rst``) and the
                   decision, the empty scan and the scan's input    excuses a chip when some queue may be full. The  bench.
                   register. The bench still excused a missing      models follow both rules.
                   chip when some queue could be full, and the
                   models still held both old rules.
   A11   high      As A7 at ``TAG_DEPTH`` 3. The newer row leads    A chip that was ahead while another waited-for   Bench ``test=acquire_timeout`` at
                   the older by 1,512 cycles, just under a line,    chip was not stays leading, and a leading chip   ``TAG_DEPTH`` 3 (``make bench-depths``),
                   so its tags arrive after N advances, count as    gives no fresh status. It leads no longer when   which fails on commit 1d9e5f6 (line
                   fresh and start the time-out, which row 0        it shows nothing at the first fresh status of a  5a02:03, missing mask 00ff).
                   misses by 12 cycles on every line.               line (specification, section 4.3).
   A12   medium    After an acquisition that found two frames, a    ``NEWER`` is never fresh, because its chip       Bench ``test=acquire_late`` (run
                   chip of the newer frame that was marked at the   holds a later line.                              ``skew+acquire_late``), which fails on
                   acquisition sends its first tag after the                                                         commit 1d9e5f6 (line 5a01:01 not
                   aligner began to listen. That status counts as                                                   sent), and ``make model`` run
                   fresh, so a chip of the older frame is timed                                                      ``cycle_lead_late``
                   out once.                                                                                         (``runs/model_checking.rst``, section 7).
   A13   low       A chip of the newer frame that is marked at the  None. Section 4.6 of the specification states   ``make model`` run ``cycle_lead_paced_late``
                   acquisition, sends nothing until N reaches its   that ``TIMEOUT`` must exceed such a skew.        (``runs/model_checking.rst``, section 7.4),
                   frame and then sends each line less than a line                                                   kept as a run that must fail.
                   before the others is never seen ahead. Its
                   ``MATCH`` is fresh and times out a chip in step
                   with ``TIMEOUT`` under that lead.
   ====  ========  ===============================================  ===============================================  ===========================================
