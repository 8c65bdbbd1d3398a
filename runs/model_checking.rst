.. --------------------------------------------------------------------
.. model_checking.rst
.. Murphi checks of the frame aligner rules
.. --------------------------------------------------------------------

===================================
Model checking of the frame aligner
===================================

The release, missing, stale, time-out and pause rules of the frame aligner
were model-checked before the aligner RTL was written. Two Murphi models
were checked with rumur.

- ``model/murphi/jfa_align_msg.m`` is the message model. Link lanes send
  whole lines with skew, CRC or length errors, lost lines, a chip that
  stops and pause. Tags enter the per-chip tag queues, the readers compare
  their heads with N, and the aligner releases. It also has the core reset,
  the link reset and BIST.
- ``model/murphi/jfa_align_cycle.m`` is the cycle model of the core
  pipeline. It has the reader's copy of the head tag and N, its registered
  key compare, the registered two-bit status with the drop one cycle
  after it, the aligner's register of the status, the release decision in
  one cycle, the hold-off of six cycles, the release queues, the merge
  lanes' list of released lines and slot freeing in write order.
  Its only stalls are the release-queue stall and the list stall, and its
  only bypass counts a merge lane's finish before the stall in the same
  cycle, as the interface datasheet states in section 5.

Both models check ownership, data, order and progress. A slot must never
be written while it holds a line, never be freed twice, and be read by a
merge lane only while it holds a released line. The slot of a present chip
must hold exactly the released line. Lines must be released in increasing
order and never twice. From every reachable state every link must be able
to finish and every queue to drain, so no link stays paused for good. A
message or step that a state does not expect is an assertion.

Each fix found with the models is a constant in the model (``FIX_...``).
At ``true`` the model has the fix. At ``false`` it has the rule without the
fix, and that run must still hit its counterexample.

1 Sizes
=======

Both models run at the smallest size at which requests collide. The sizes
are listed below.

.. table:: Model sizes

   ======================  ==========================  ==========================
   Quantity                Message model               Cycle model
   ======================  ==========================  ==========================
   Chips                   2 (symmetric)               2
   ``TAG_DEPTH``           2                           2
   FIFO slots              3                           3
   Pause threshold         2 slots                     no pause (section 5)
   Lines                   2 frames of 2 lines         1 frame of 4 lines, or 3
                                                       for the progress check
   Release queue           2 per chip                  2 per chip
   Merge lane list         2 lines                     2 lines
   Faults per trace        2                           2
   Resets per trace        1 (core, link or BIST)      none
   ``TIMEOUT``             untimed, bounded            4 cycles
   Hold-off                refreshed status            6 cycles
   ======================  ==========================  ==========================

The message model has no clock, so three timing constants stand for the
real sizes. They are on in every run except the three that turn one off.

- ``FAST_CORE`` lets readers and aligner act before the next link event,
  because a line takes 1,566 core cycles and they need a few.
- ``BOUNDED_SKEW`` lets no chip start a line before every other live chip
  has finished the line before it, so the skew stays under one line.
- ``BOUNDED_TIMEOUT`` lets each chip finish at most one line while the
  time-out counter runs. With 2 lines a frame this stands for a
  ``TIMEOUT`` shorter than a frame, which the 16-bit field (at most 41.8
  line times) gives at full size.

In the cycle model chip 1 can also be held to a fixed lag behind chip 0
(``LAG_MODE``). Chip 1 then sends every line exactly ``LAG`` cycles after
chip 0, chip 0 sends at most one line every 8 cycles, only chip 1 has
faults and the merge lanes never stall.

2 Runs
======

``make model`` (from ``model/model.mk``) generates each verifier with
``rumur --threads 2 --deadlock-detection off``, compiles it with
``cc -O2 -mcx16`` and runs it, one run after another. Rumur v2025.02.02-1
and cc 12.4.0 were used. The runs and their results are listed below, as
seen in the last full ``make model``, run with ``MODEL_THREADS=2`` on
commit 6eecdf8, which took 9 min 46 s. The models have since followed two
rule changes of the aligner, and section 6 lists their current runs.

.. table:: Runs of ``make model``

   ====================  =======  =========================================  ============================================  =========  =====
   Run                   Model    Change                                     Expected result                               States     Time
   ====================  =======  =========================================  ============================================  =========  =====
   ``msg``               message  none                                       no error                                      1,803,316  44 s
   ``msg_excused``       message  ``FIX_EXCUSED`` false                      acquisition ends with no chip present         25         0 s
   ``msg_list_stall``    message  ``FIX_LIST_STALL`` false                   merge lane list of released lines overflows   42,538     0 s
   ``msg_link_reset``    message  ``FIX_LINK_RESET`` false                   merge lane reads a slot it does not own       27,150     0 s
   ``msg_reset_timer``   message  ``FIX_RESET_TIMER`` false                  acquisition ends with no chip present         1,554      0 s
   ``msg_bist_floor``    message  ``FIX_BIST_FLOOR`` false                   line released twice or out of order           23,355     0 s
   ``msg_disabled``      message  ``FIX_DISABLED`` false                     chips disagree on the frame at acquisition    19,248     1 s
   ``msg_slow_core``     message  ``FAST_CORE`` false                        chips disagree on the frame at acquisition    57,764     1 s
   ``msg_skew``          message  ``BOUNDED_SKEW`` false                     chips disagree on the frame at acquisition    12,958     0 s
   ``msg_timeout``       message  ``BOUNDED_TIMEOUT`` false                  chips disagree on the frame at acquisition    24,399     0 s
   ``msg_threshold``     message  ``THRESHOLD`` 3                            packet ignored by overflow                    43,150     1 s
   ``cycle``             cycle    no progress check                          no error                                      3,386,158  81 s
   ``cycle_hold_off_5``  cycle    no progress check, ``HOLD_OFF`` 5          no error                                      2,722,134  64 s
   ``cycle_hold_off_4``  cycle    no progress check, ``HOLD_OFF`` 4          aligner decides on a status of an older line  114,373    3 s
   ``cycle_progress``    cycle    3 lines                                    no error                                      806,245    118 s
   ``cycle_list_stall``  cycle    ``FIX_LIST_STALL`` false                   merge lane list of released lines overflows   1,193,067  27 s
   ``cycle_disabled``    cycle    3 lines, ``FIX_DISABLED`` false            liveness fails                                955,045    139 s
   ``cycle_lag``         cycle    ``LAG_MODE``, lag 2                        no error                                      1,306      0 s
   ``cycle_lag_1``       cycle    ``LAG_MODE``, lag 1                        no error                                      1,240      0 s
   ``cycle_lag_3``       cycle    ``LAG_MODE``, lag 3                        no error                                      1,459      0 s
   ``cycle_lag_mark``    cycle    ``LAG_MODE``, lag 2, ``FIX_MARK`` false    late chip loses a second good line in a row   217        0 s
   ``cycle_lag_1_mark``  cycle    ``LAG_MODE``, lag 1, ``FIX_MARK`` false    late chip loses a second good line in a row   275        0 s
   ``cycle_lag_3_mark``  cycle    ``LAG_MODE``, lag 3, ``FIX_MARK`` false    late chip loses a second good line in a row   196        0 s
   ====================  =======  =========================================  ============================================  =========  =====

Every run stayed under five minutes. The progress check of the cycle
model was cut down to 3 lines a frame for time (section 5). The hold-off
runs of the RTL's read path are described in section 3.9.
The counts of the runs that explore the whole space repeat exactly. A run
that stops on an assertion stops at the first error that one of the two
threads finds, so its count and its trace change a little from one run to
the next. The traces below were taken from such runs and shortened to the
steps that matter.

3 Findings
==========

3.1 Release with every chip excused
-----------------------------------

The release condition "every enabled chip that is not excused shows
``MATCH``, ``MATCH_FULL`` or ``NEWER``" is true when every enabled chip is
excused. A link reset resets every lane, so every chip resynchronizes and
is excused. BIST does the same. The aligner then releases every four cycles
with no chip present.

::

   power on, acquisition
   link reset                 chips 0 and 1 resynchronizing (excused)
   aligner releases           no chip present in acquisition

In acquisition the frame is taken from an empty OR bus, which reads as
frame 0. Outside acquisition N runs ahead. A copy of the model in which
the acquisition assertion was replaced by that frame-0 fallback showed N
skipping lines 1, 2 and 3 and then passing the last line, with no tag sent
by any chip. At full size, by the rules and not from a model run, N would
run about 100,000 lines ahead while the chips wait for line 0 (up to 400,896
cycles at four cycles a line), and every chip's tags would then be stale
for about 1.4 s.

Fix (``FIX_EXCUSED``): the all-shown condition also needs at least one
enabled, unexcused chip that shows ``MATCH``, ``MATCH_FULL`` or ``NEWER``,
which is the condition that starts the time-out counter.

Bench test: a link reset in mid-traffic and a BIST in mid-traffic, after
which ``LINES_SKIPPED`` grows only by the lines lost during the reset and
the first frame header carries a frame that the chips sent.

3.2 Release-queue stall does not bound the merge lanes
------------------------------------------------------

The stall on a present chip's full release queue does not bound the lines
waiting in the merge lanes when the present chips change from line to
line, because every released line goes to both merge lanes.

::

   line 0 released at time-out  chip 1 present        list: 0
   line 1 released at time-out  chip 0 present        list: 1 (line 0 read)
   line 2 released              chip 1 present        list: 1, 2
   line 3 released (MATCH_FULL) chip 0 present        list overflows
                                each release queue holds one line, no stall

With sixteen chips the list would need up to 32 lines. The block
specification already stalls while either merge lane holds two released
lines (section 4.3). With that stall (``FIX_LIST_STALL``) both models pass,
and the release-queue stall can never fire.

Bench test: two chips missing in turn (CRC errors on the odd lines of one
chip and on the even lines of another) with ``tready`` held low for
several lines, after which no line is lost and every missing mask matches.

3.3 Link reset with a released line waiting
-------------------------------------------

At a link reset the line being sent completes with zero pixels and the
readers clear their read pointers and tag queues. The specification does
not say what happens to the released line that waits behind it. The clear
frees its slots while its release queue entries remain.

::

   chip 0 disabled
   line 0 released              chip 1 present, being sent
   line 1 released              chip 1 present, waiting
   link reset                   FIFOs cleared, line 0 completes with zeros
   merge lane starts line 1     reads a free slot of chip 1

In the RTL the lanes may then be writing that slot. Fix
(``FIX_LINK_RESET``): every line released before a link reset is sent with
all chips' pixels zero, and the release queues are cleared with the read
pointers. The specification should state this for the waiting line and
whether it carries ``tuser`` as well.

Bench test: a link reset while one line is being sent and a second is
waiting, after which the waiting line carries no pixel of a line written
after the reset.

3.4 Link reset during a running time-out
----------------------------------------

A link reset clears every tag but leaves the time-out counter running.
When it expires the aligner releases with no chip present.

::

   acquisition
   chip 1 sends line 0          chip 1 MATCH, counter starts
   counter expires
   link reset                   every tag cleared, every status NONE
   aligner releases             no chip present in acquisition

In acquisition this ends acquisition on an empty frame bus. Outside it,
line N is skipped and every enabled chip gets a time-out mark. Fix
(``FIX_RESET_TIMER``): the link in-reset flag also restarts the time-out
counter.

Bench test: a link reset less than ``TIMEOUT`` cycles after the first line
0 of an acquisition, after which ``STATUS.ACQUIRE`` stays 1 until a line 0
arrives.

3.5 Line released twice after BIST
----------------------------------

Acquisition accepts line 0 of any frame. A chip that was later than the
time-out on a line 0 still holds that line when BIST pauses its link, and
sends it after BIST.

::

   chip 1 sends line 0, time-out   line 0 released, chip 0 missing and marked
   BIST requested and run          every chip resynchronizes, acquisition
   chip 0 sends its line 0         chip 0 MATCH
   aligner releases line 0         second release of line 0

The stream then gets the frame header and line 0 of that frame again. It
needs a chip later than ``TIMEOUT`` just before a BIST, so it is of low
weight. Fix (``FIX_BIST_FLOOR``): the aligner keeps N through BIST, and in
the acquisition after BIST the readers treat a line-0 tag older than it as
stale. After a core reset the streams restart with ``tvalid`` falling, so
the model restarts its order check there.

Bench test: one chip skewed later than ``TIMEOUT`` and a BIST started just
after a line 0, after which no frame header or line is sent twice.

3.6 Disabled chip that keeps sending
------------------------------------

The rules excuse a disabled chip from the wait but leave its reader
comparing. Its ``MATCH`` makes it present, its ``MATCH_FULL`` forces
releases, and it never starts the time-out counter. Two failures follow.

::

   chip 0 disabled, acquisition
   chip 1 sends line 0, core reset   chip 1's line 0 cleared
   chip 0 sends line 0               chip 0 MATCH, no counter starts
   chips 0 and 1 lose line 1         (the acquisition keeps waiting)
   chip 1 sends line 2 (frame 1)     chip 1 MATCH
   aligner releases                  chips disagree on the frame

::

   chip 0 disabled, chip 1 has sent its last line
   chip 0 sends line 3               chip 0 MATCH, no counter starts
                                     no release can follow, chip 0's link
                                     stays paused (liveness fails)

Fix (``FIX_DISABLED``): the reader of a disabled chip drops every head tag,
so the chip is always missing and its link drains.

Bench test: ``CHIP_ENABLE`` with one chip disabled but sending, with the
enabled chips first running and then silent, after which the disabled
chip's bit is set in every missing mask and its ``link_pause`` falls.

3.7 Frame disagreement at acquisition
-------------------------------------

The block specification says in section 4.4 that the chips can disagree on
the frame at acquisition only with a skew of at least 256 lines. Besides
the disabled chip of 3.6, the model finds three more ways, one for each
timing constant turned off.

- With skew of a frame (``msg_skew``): chip 0 loses lines 0 and 1 and
  sends line 0 of frame 1 while chip 1's line 0 of frame 0 waits.
- With a time-out longer than a frame (``msg_timeout``): chip 0's line 0
  waits while chip 1 loses its lines and reaches line 0 of frame 1.
- With slow readers (``msg_slow_core``): the same as the first, with the
  statuses registered only after the link has moved on. This cannot happen
  in the RTL.

The second way is excluded at full size only by the width of ``TIMEOUT``
(16 bits, 41.8 line times, against the 255 line times that it needs). The
specification should give that reason as well and keep the field at 16
bits.

Test: an RTL assertion that every chip present at the acquisition release
holds the same frame number.

3.8 Pause threshold
-------------------

With the pause threshold at the FIFO size (``THRESHOLD`` 3 slots), a
packet that starts on a pause sampled before it rose finds no free slot
and is ignored. At 2 slots no overflow was found. This agrees with the
limit of 385 words in section 2.4 of the block specification.

Bench test: ``PAUSE_THRESHOLD`` at 385 and at 386 with a transmitter that
starts a packet in the cycle in which pause rises, with ``OVERFLOW`` at 0
for 385 and set for 386.

3.9 Hold-off length
-------------------

A reader that pops its head registers ``NONE`` in the pop cycle, and its
new head is compared one cycle later. With a hold-off of one cycle the
aligner decides on that ``NONE``.

::

   cycle 1   chip 1 tag for line 0 arrives
   cycle 2   chip 1 registers MATCH
   cycle 3   release of line 0, hold-off 1
   cycle 4   chip 1 pops and registers NONE for line 1
   cycle 5   aligner decides on that NONE

A hold-off of two cycles passes, so the three cycles of the specification
leave one spare cycle. The RTL later registered the broadcast next line and
the head tag in each reader, for timing, which adds one cycle to the status
path. Its hold-off was raised to four cycles to keep the spare cycle. The
cycle model was not changed to include the extra register and was not run
again.

For the long paths of layout R4 the RTL of commit e6d5adf registers the
key compare in each reader and the statuses again at the aligner's
inputs, and its hold-off is six cycles. The aligner's register (``held``,
read by the decision, the marks and the time-out counter) entered the
model first, with a hold-off of four cycles, of which three passed and two
failed. Commit 6eecdf8 adds the reader's two stages as the RTL has them.
The head tag is copied with N and the acquisition mode, the key compare
is registered in the next cycle, and the status follows one cycle later.
A pop voids the copy and the key stage in its cycle, and a stale or bad
head is popped in the cycle after its status (``drop_pending``). The
model keeps the result of the compare from the copy stage on, because
the copied head and N decide it alone.

A reader that pops at a release now shows its next head in the aligner's
register six cycles after the decision, and a reader that did not pop
shows the new N after five. Hold-offs of six and five cycles pass
(``cycle`` and ``cycle_hold_off_5``), and one of four stops on "aligner
decides on a status of an older line" (``cycle_hold_off_4``), so six
leave one spare cycle. The trace of that run is shown below.

::

   cycle 1    chip 0 tag for line 0 arrives
   cycle 5    chip 0 MATCH in the aligner's register
   cycle 6    release of line 0, hold-off 4
   cycle 7    chip 0 pops, which empties its copy stage
   cycle 11   aligner reads chip 0's NONE from that empty copy

A copy of the model that checks for old statuses only at a release, and
only on chips left missing, stopped at a hold-off of four on the case of
row C3 of the design review. That copy is not run by ``make model``.

::

   chip 1 sends lines 0 and 1, chip 0 loses line 0
   cycle 6    release of line 0 on chip 1's MATCH_FULL, chip 1 present
   cycle 6    chip 0 tag for line 1 arrives
   cycle 11   chip 0 MATCH_FULL for line 1, chip 1 still NONE
              release of line 1 with chip 1 missing

Chip 1's ``MATCH`` for line 1 reaches the aligner one cycle after that
release.

The reader's rule that ignores a release pulse after a drop of its own
(row D3 of the design review) is still not in the model, because the
model's chips are enabled or disabled from the start. A release pulse
that followed such a drop would pop the next tag or find none, and stop
the model on one of its assertions, which no run does.

Test: an RTL assertion that the aligner never uses a status registered in
a pop cycle.

3.10 Time-out mark never cleared on a late chip
-----------------------------------------------

A time-out mark is cleared only when the chip shows ``MATCH``,
``MATCH_FULL`` or ``NEWER``. While it is marked the chip is excused, so each
line is released as soon as the unmarked chips match. A chip that lags them
by even one cycle then finds its tag stale, never shows ``MATCH`` or
``NEWER``, and stays missing after a single fault.

::

   chip 1 lags chip 0 by 2 cycles, TIMEOUT 4
   line 0   chip 1 CRC error, time-out release, chip 1 marked
   line 1   chip 0 released 2 cycles after its tag arrives
            chip 1's tag arrives 2 cycles after chip 0's and is stale
   line 2   the same, chip 1 loses a second good line

The rule fails in the same way with a lag of 1 cycle and of 3 cycles. At
full size a chip that is later than the others by any skew under
``TIMEOUT`` would stay missing from its first bad line for as long as it
stays later, which for a fixed skew lasts until the next core reset or
BIST. Fix (``FIX_MARK``): a good tag dropped as stale also clears
the mark, in the hold-off too. The chip then loses the line after its
fault and is present again from the next one. The cycle model passes with
lags of 1, 2 and 3 cycles.

Bench test: one chip skewed 100 core cycles late with one CRC error on its
line 10, after which it is missing on lines 10 and 11 only and its
``TIMEOUT_MARKS`` bit is clear.

4 Decisions where the rules are silent
======================================

The models had to decide the points below. Each should be stated in the
block specification before the aligner RTL is written.

.. table:: Decisions

   ==  ==========================================================================================
   No  Decision
   ==  ==========================================================================================
   1   A release at which the time-out counter has expired is a release by time-out, even when the
       all-shown condition or a ``MATCH_FULL`` holds in the same cycle. Chips with ``NONE`` are then
       marked.
   2   A release in acquisition with no present chip is an error in the models. The specification's
       rule takes frame 0 from the empty OR bus. Fixes 3.1 and 3.4 make it unreachable.
   3   In the cycle of its pop, a reader gives the pop priority over its compare and registers
       ``NONE``. Otherwise it would find the popped head stale against the new N and drop a
       released line.
   4   A reader that finds its head stale or bad registers ``NONE``, pops the head in the next cycle
       and copies the next head in the cycle after the pop.
   5   The release register carries the line and the present chips. The readers pop, and the line
       enters the merge lanes' list, in the cycle after the decision.
   6   The time-out counter reads 1 in the first cycle after the aligner sees a status that starts
       it, and expires at ``TIMEOUT``. Marks and the counter ignore statuses in the hold-off.
   7   A marked chip that shows ``MATCH`` is excused in that cycle and starts the counter one cycle
       later.
   8   The first good line-0 tag ends resynchronization and is then compared like any other tag.
   9   The transmitter may start one packet on a pause sampled up to one packet earlier. The FIFO
       fill counts the slot being written.
   10  A link reset resets every lane at once and leaves the aligner in its state, except for fix
       3.4. A core reset clears every FIFO and tag queue and discards packets in progress.
   11  The merge lanes read one released line as one step (message model) or in one cycle when
       ready (cycle model), and a slot is freed whole in the cycle after it is marked done.
   12  ``CHIP_ENABLE`` is set at start and does not change during a run.
   ==  ==========================================================================================

5 What was not checked
======================

- The models run with two chips, two-entry tag queues and three-slot FIFOs.
  Sixteen chips, ``TAG_DEPTH`` 3 and 4 and four-slot FIFOs were not run.
- Frame numbers do not wrap, and the serial-number compare of section 4.1
  of the block specification is not modeled. Line numbers are absolute.
- The cycle model has no resets, no BIST, no resynchronization and no
  pause. A lane there sends only when its FIFO and tag queue have room.
- ``CONTROL.RUN``, register writes during traffic (``CHIP_ENABLE``,
  ``TIMEOUT``, ``PAUSE_THRESHOLD``), the counter select, the two rows as
  separate merge lanes, the packers, ``tready`` beyond a merge lane that may
  stall, word-level pointers, the Gray and Johnson crossings and the
  register reload after a reset were not modeled.
- These assertions were never seen to fail: slot written while it holds a
  line, slot freed twice, merge lane reads the wrong line, released slot
  does not hold the line, popped tag is not the released line, release
  queue overrun, tag queue overrun, release pops an empty tag queue,
  merge lane finds no released slot and reader drops from an empty tag
  queue.
- With ``FAST_CORE`` or ``BOUNDED_SKEW`` off, a run with up to 500 errors
  stopped before it had explored the whole space and showed only the frame
  disagreement. Other counterexamples in those timings were not searched
  for.
- The run of N past the last line in 3.1 was seen only in a modified copy
  of the message model, which ``make model`` does not run.
- ``FIX_EXCUSED`` changes nothing in the cycle model, which has no resets,
  and was not run there without the fix.
- The cycle model follows the reader and aligner RTL of commit e6d5adf as
  read from the source. No run compares the two.
- The progress check of the cycle model runs only at 3 lines a frame
  (``cycle_progress`` and ``cycle_disabled``). A trial at 4 lines, with
  4.4 million states before a check-only counter was limited to the lag
  runs, proved fewer than 1,000 states a second in its fixed point and was
  stopped. The other cycle runs at 4 lines check every assertion and
  invariant, and the lag runs check progress as well.

6 No release on a full queue, acquisition by the oldest frame
=============================================================

The aligner RTL changes two rules, and both models follow them. Each
change has a switch in both models (``FIX_NO_FULL_RELEASE`` and
``FIX_OLDEST_FRAME``). At ``true`` the model has the new rule and at
``false`` the rule as it was, so the failing runs keep the counterexamples
of the old rules. Sections 2 to 5 describe the models before these changes
and are kept as they were found.

6.1 No release on a full queue
------------------------------

The third release rule (some chip shows ``MATCH_FULL``) is removed, and the
``MATCH_FULL`` status with it. A reader shows ``NONE``, ``MATCH`` or
``NEWER``. A line is released when every enabled, unexcused chip shows
``MATCH`` or ``NEWER`` and at least one does, or when the time-out expires.
A chip whose tag queue or FIFO is full is paused and loses nothing, so the
release on it only left out chips that were later than it by less than the
time-out.

Both models check for that loss. At a release before the time-out, an
enabled, unexcused chip that shows ``NONE`` keeps the released line, and
if its reader later drops a good tag of that line as stale the model stops
on "waited-for chip loses its line to a release on a full queue". The
cycle model counts the line as lost only if its status would have reached
the decision before the time-out expired. That holds for a tag already in
the reader at the release, and for a tag that enters an empty tag queue at
least five cycles before the time-out. Without the full rule a release
before the time-out needs a status from every waited-for chip, so the
check can fail only with the old rule.

Both models reach the loss with the old rule and every timing bound on
(``msg_full_release``, ``cycle_full_release``). In the message model the
FIFO of chip 1 is full because two released lines wait in the merge lanes,
and the tag of chip 0 for the same line has arrived but is not yet
compared. The trace below was taken with one thread, which gives the
shortest trace.

::

   chip 0 loses line 0, chip 1 sends it   chip 1 MATCH, counter starts
   chip 0 sends line 1
   time-out, scan                         N is line 0
   line 0 released                        chip 1 present, chip 0 NEWER
   line 1 released                        both present, lines 0 and 1
                                          wait in the merge lanes
   chips 0 and 1 send line 2              chip 1 MATCH_FULL, counter starts
   merge lanes finish line 0
   line 2 released on MATCH_FULL          chip 0 missing, its tag not
                                          yet compared
   chip 0 drops line 2 as stale

In the cycle model chip 1 fills its tag queue while chip 0 is late. In the
trace below (one thread) the counter would have started in cycle 15 and
expired in cycle 19, when chip 0's ``MATCH`` is in the aligner's register,
so the new rule releases line 0 with chip 0 present.

::

   cycles 1, 3   chip 1 sends lines 0 and 1, its tag queue full
   cycle 5       chip 1 MATCH_FULL in the aligner's register
   cycle 6       decision in acquisition, scan of chips 0 and 1
   cycle 8       N is line 0, hold-off of 6 cycles
   cycle 14      chip 0 tag for line 0 arrives
   cycle 15      line 0 released on MATCH_FULL, chip 0 missing
   cycle 18      chip 0 MATCH in the aligner's register, in the hold-off
   cycle 19      chip 0 drops line 0 as stale

The lag runs of the cycle model do not reach the loss. With the old rule
they pass at lags of 1, 2 and 3 cycles (4,193, 4,038 and 3,999 states, not
run by ``make model``).

Bench test: ``tready`` held low until the FIFOs are full, with one chip
later than the others by less than ``TIMEOUT``, after which that chip is
never missing.

6.2 Acquisition by the oldest frame
-----------------------------------

In an acquisition the readers show ``MATCH`` for a head tag of line 0 of
any frame, as before. When the release condition holds, the decision now
releases nothing. The aligner scans the matching enabled chips for the
oldest line-0 frame, sets N to line 0 of that frame, ends the acquisition
and waits the hold-off. That line is then released by the usual rules,
and a chip whose line 0 belongs to a newer frame shows ``NEWER`` and keeps
its tag until N reaches it.

In the message model the decision marks the matching enabled chips for
the scan. One rule visits each of them, in any order, and a last rule sets
N to the smallest line-0 line found, ends the acquisition and has every
reader register its status again, which is the model's hold-off. Readers,
resets and BIST may act between these steps, and ``FAST_CORE`` keeps the
links still until the scan ends. A core reset, a link reset and a BIST
request abort the scan and leave the aligner in acquisition. In the cycle
model the scan reads one chip a cycle in chip order and sets N in the
cycle of the last read. The aligner ignores the statuses during the scan,
holds the counter at 0, and then waits the hold-off of six cycles. A chip
whose tag is gone when the scan reaches it is left out in both models.

Lines are absolute in the models, so a release of a frame that a present
chip did not send is caught by the assertions on the popped tag and the
released slot. The old rule's assertion "chips disagree on the frame at
acquisition" stands for the OR of two frame numbers. Progress is checked
by the liveness property, as before. With ``REACH_FRAMES`` at ``true`` a
cover fails the run unless the aligner decides in an acquisition while
two enabled chips match on line 0 of different frames.

At 2 lines a frame with every timing bound on, the message model never
reaches that case (``msg_frames_reach`` explores the 1,541,980 states of
``msg`` and reports the cover not hit). Once one chip holds line 0 the
counter runs. ``BOUNDED_SKEW`` keeps the other chip within one line of
it, and ``BOUNDED_TIMEOUT`` lets it finish only one line while the counter
runs, so it cannot reach line 0 of the next frame, two lines on, before
the decision. It is reached with frames of one line (``msg_one_line``)
and with one timing bound off (``msg_skew_oldest``, ``msg_timeout_oldest``
and ``msg_slow_core_oldest``), and the cycle model, which has no bound on
skew, reaches it at 2 lines a frame (``cycle_two_frames``) and at 1
(``cycle_one_line``). Every one of these runs passes with the new rule.
With the old rule the OR-bus counterexample is kept at one line a frame
in the message model (``msg_one_line_or_bus``), in the trace below, and at
2 lines a frame in the cycle model (``cycle_two_frames_or_bus``).

::

   frames of one line
   chip 0 loses frame 0
   chip 1 sends frame 0                   chip 1 MATCH, counter starts
   chip 0 sends frame 1                   chip 0 MATCH
   aligner releases                       chips disagree on the frame

With the new rule the scan of this trace sets N to frame 0, which is
released with chip 1 present and chip 0 showing ``NEWER``.

The runs of sections 2 and 3 that stop on the frame disagreement (with
``FIX_DISABLED``, ``FAST_CORE``, ``BOUNDED_SKEW`` or ``BOUNDED_TIMEOUT``
off) now also set ``FIX_OLDEST_FRAME`` to ``false``. With the new rule a
disabled chip that keeps sending is not scanned, and
``msg_disabled_progress`` stops on the second failure of section 3.6, in
which the disabled chip's ``MATCH`` never starts the counter.

Test: an RTL assertion that every chip present at a release holds the
released frame and line, and a bench case in which two chips show line 0
of two frames at an acquisition, after which the first frame header
carries the older frame.

6.3 Runs
--------

The runs of the current ``make model`` are listed below, run with
``MODEL_THREADS=2`` on commit 3897f72 with the same rumur and cc as in
section 2. The whole run took 32 min 33 s, and every run ended as expected
within five minutes. The times are the verifiers' own, including the
progress check, on a machine shared with other work. Runs that stop on an
error stop at the first one that a thread finds, so their counts change a
little from one run to the next.

.. table:: Runs of ``make model`` on the current models

   ===========================  =======  ==============================================  ===================================================  =========  =====
   Run                          Model    Change                                          Expected result                                      States     Time
   ===========================  =======  ==============================================  ===================================================  =========  =====
   ``msg``                      message  none                                            no error                                             1,541,980  58 s
   ``msg_excused``              message  ``FIX_EXCUSED`` false                           acquisition ends with no chip present                25         0 s
   ``msg_list_stall``           message  ``FIX_LIST_STALL`` false                        merge lane list of released lines overflows          76,041     1 s
   ``msg_link_reset``           message  ``FIX_LINK_RESET`` false                        merge lane reads a slot it does not own              55,684     1 s
   ``msg_reset_timer``          message  ``FIX_RESET_TIMER`` false                       acquisition ends with no chip present                1,443      0 s
   ``msg_bist_floor``           message  ``FIX_BIST_FLOOR`` false                        line released twice or out of order                  166,962    2 s
   ``msg_disabled``             message  ``FIX_DISABLED``, ``FIX_OLDEST_FRAME`` false    chips disagree on the frame at acquisition           12,391     0 s
   ``msg_disabled_progress``    message  ``FIX_DISABLED`` false                          liveness fails                                       1,950,532  69 s
   ``msg_slow_core``            message  ``FAST_CORE``, ``FIX_OLDEST_FRAME`` false       chips disagree on the frame at acquisition           47,841     1 s
   ``msg_skew``                 message  ``BOUNDED_SKEW``, ``FIX_OLDEST_FRAME`` false    chips disagree on the frame at acquisition           12,776     0 s
   ``msg_timeout``              message  ``BOUNDED_TIMEOUT``, ``FIX_OLDEST_FRAME``       chips disagree on the frame at acquisition           13,624     0 s
                                         false
   ``msg_threshold``            message  ``THRESHOLD`` 3                                 packet ignored by overflow                           77,069     1 s
   ``msg_full_release``         message  ``FIX_NO_FULL_RELEASE`` false                   waited-for chip loses its line                       797,448    7 s
   ``msg_frames_reach``         message  ``REACH_FRAMES``                                cover not hit                                        1,541,980  16 s
   ``msg_one_line``             message  1 line a frame, 3 frames, ``REACH_FRAMES``      no error                                             545,596    14 s
   ``msg_one_line_or_bus``      message  1 line a frame, 3 frames,                       chips disagree on the frame at acquisition           4,299      0 s
                                         ``FIX_OLDEST_FRAME`` false
   ``msg_skew_oldest``          message  ``BOUNDED_SKEW`` false, ``REACH_FRAMES``        no error                                             3,320,551  129 s
   ``msg_timeout_oldest``       message  ``BOUNDED_TIMEOUT`` false, ``REACH_FRAMES``     no error                                             1,570,717  49 s
   ``msg_slow_core_oldest``     message  ``FAST_CORE`` false, 1 fault, ``REACH_FRAMES``  no error                                             4,885,348  177 s
   ``cycle``                    cycle    no progress check                               no error                                             2,421,513  123 s
   ``cycle_hold_off_5``         cycle    no progress check, ``HOLD_OFF`` 5               no error                                             1,930,305  106 s
   ``cycle_hold_off_4``         cycle    no progress check, ``HOLD_OFF`` 4               aligner decides on a status of an older line         135,465    8 s
   ``cycle_progress``           cycle    3 lines                                         no error                                             634,151    183 s
   ``cycle_list_stall``         cycle    ``FIX_LIST_STALL`` false                        merge lane list of released lines overflows          874,165    41 s
   ``cycle_disabled``           cycle    3 lines, ``FIX_DISABLED`` false                 liveness fails                                       652,465    239 s
   ``cycle_lag``                cycle    ``LAG_MODE``, lag 2                             no error                                             4,003      1 s
   ``cycle_lag_1``              cycle    ``LAG_MODE``, lag 1                             no error                                             4,154      1 s
   ``cycle_lag_3``              cycle    ``LAG_MODE``, lag 3                             no error                                             3,967      1 s
   ``cycle_lag_mark``           cycle    ``LAG_MODE``, lag 2, ``FIX_MARK`` false         late chip loses a second good line in a row          1,399      0 s
   ``cycle_lag_1_mark``         cycle    ``LAG_MODE``, lag 1, ``FIX_MARK`` false         late chip loses a second good line in a row          435        0 s
   ``cycle_lag_3_mark``         cycle    ``LAG_MODE``, lag 3, ``FIX_MARK`` false         late chip loses a second good line in a row          512        0 s
   ``cycle_full_release``       cycle    ``FIX_NO_FULL_RELEASE`` false                   waited-for chip loses its line                       393,134    16 s
   ``cycle_two_frames``         cycle    2 lines a frame, 2 frames, no progress check,   no error                                             2,397,119  124 s
                                         ``REACH_FRAMES``
   ``cycle_two_frames_or_bus``  cycle    2 lines a frame, 2 frames, no progress check,   chips disagree on the frame at acquisition           52,677     2 s
                                         ``FIX_OLDEST_FRAME`` false
   ``cycle_one_line``           cycle    1 line a frame, 3 frames, ``REACH_FRAMES``      no error                                             693,912    194 s
   ===========================  =======  ==============================================  ===================================================  =========  =====

The runs that pass with ``REACH_FRAMES`` hit the cover 472 (``msg_one_line``),
776 (``msg_skew_oldest``), 296 (``msg_timeout_oldest``), 1,054
(``msg_slow_core_oldest``), 440 (``cycle_two_frames``) and 380
(``cycle_one_line``) times. With the new rules ``msg`` and ``cycle``
explore 1,541,980 and 2,421,513 states, against 1,803,316 and 3,386,158
in section 2. With both switches at ``false`` and the new check taken
out, copies of the two models explored exactly the counts of section 2,
so the switches restore the old rules.

6.4 Decisions
-------------

The models had to decide the points below for the new rules.

.. table:: Decisions for the new rules

   ==  ==========================================================================================
   No  Decision
   ==  ==========================================================================================
   13  The decision that starts the scan restarts the time-out counter and sets time-out marks as
       any decision does. The hold-off follows the scan, not the decision.
   14  A chip that shows ``MATCH`` only after the decision is not scanned. If its line 0 is older
       than the N that the scan sets, it is dropped as stale.
   15  A scan that finds no line-0 tag is an error in the models. It cannot occur there, because
       ``CHIP_ENABLE`` is constant and ``CONTROL.RUN`` is not modeled.
   16  The scan takes the smallest absolute line, which stands for the oldest frame in
       serial-number order.
   ==  ==========================================================================================

6.5 What the new runs leave out
-------------------------------

- ``CONTROL.RUN`` and changes of ``CHIP_ENABLE`` are not modeled. A chip
  that drops its tag during the scan and the aborts by ``CONTROL.RUN``
  falling or by the core closing are therefore never reached, although
  both models contain the rule for the dropped tag.
- The cycle model has no resets, so only the message model aborts a scan.
- The cycle model's scan reads its two chips in two cycles, where the RTL
  takes 21 cycles for sixteen chips.
- At 2 lines a frame with every timing bound on, the message model cannot
  reach an acquisition over two frames. The case is checked at one line a
  frame, with one bound off, and in the cycle model.
- ``msg_slow_core_oldest`` allows one fault a trace. At two faults its
  search ended after 16.6 million states in 190 s, and its progress check
  had not ended when it was stopped at 400 s.
- The cycle model's progress check with two frames runs only at one line a
  frame (``cycle_one_line``). ``cycle_two_frames`` checks every assertion
  without it.
- In the cycle model a tag that arrives after a release on a full queue
  counts as lost only if it enters an empty tag queue. At ``TIMEOUT`` 4 no
  such tag can count, because its status takes five cycles to reach the
  decision.
