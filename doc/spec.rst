.. --------------------------------------------------------------------
.. spec.rst
.. Jerboa-FA block specification
.. --------------------------------------------------------------------

==============================
Jerboa-FA block specification
==============================

1 Design
========

Jerboa-FA assembles the frames of a photon-counting detector module of
sixteen chips of 256 x 256 pixels, mounted in two rows of eight with the
lower row mirrored. Every chip sends its lines on its own link lane. Each
lane checks the line and writes it into that chip's FIFO, a two-port
512 x 32 SRAM that holds four lines. A frame aligner releases a line of the
module only when every enabled chip holds it for the same frame, or marks
the late chips missing. Two merge lanes, one per row, read the released
line in module order and two packers send it on two 64-bit AXI4-Stream
ports. A request/acknowledge register port on its own clock holds the
control and status registers and starts a memory BIST of the sixteen FIFOs.

The block is one flat level, ``jerboa_fa``, in IHP SG13G2 at 115.2 MHz
(8.680 ns) at the slow corner (1.08 V, 125 C). Ports and registers are
specified in the interface datasheet (``doc/interface.rst``).

1.1 Units
---------

The block contains the units below. Their cell counts are recorded with
the synthesis runs in ``runs/synthesis.rst``.

.. table:: Units

   ==============  ========================  ======  ==========  ===================================================================
   Unit            Module                    Copies  Clock       Function
   ==============  ========================  ======  ==========  ===================================================================
   Link lane       ``jfa_link_lane``         16      link        Header parse, CRC-16 check, pixel pairing, FIFO write, pause
   Tag queue       ``jfa_tag_queue``         16      link, core  Line tags of one chip, ``TAG_DEPTH`` entries, Johnson pointers
   FIFO reader     ``jfa_fifo_reader``       16      core        Pointer synchronizer, head compare, slot read and free, BIST collar
   SRAM wrapper    ``jfa_fifo_sram``         16      link, core  ``RM_IHPSG13_2P_512x32_c2_bm_bist`` with its ties
   Frame aligner   ``jfa_aligner``           1       core        Next module line, release, missing and time-out marks
   Status          ``jfa_status``            1       core        Counters and register snapshots
   Merge lane      ``jfa_merge_lane``        2       core        Module-order read, mirroring, gap pixels
   Packer          ``jfa_packer``            2       core        Saturation, packing, headers, output skid buffer
   Register block  ``jfa_regs``              1       register    Request/acknowledge port, registers, shadow handshakes
   Shadow          ``jfa_shadow``            2       core, link  Configuration shadow and its handshake receiver
   BIST sequencer  ``jfa_mbist``             1       core        Data path stop, March C- over all sixteen collars
   Domain control  ``jfa_domain_control``    3       each        In-reset flag, acknowledgements, reload
   Clock root      ``jfa_clock_root``        38      each        Clock multiplexer and reset synchronizer of one sub-tree
   Test clocking   ``jfa_test_clocks``       1       test        Shift clock divider, per-group scan enable and reset
   Cell wrappers   ``jfa_clock_gate`` etc.   many    any         Clock gate, clock multiplexer, clock buffer, synchronizers
   ==============  ========================  ======  ==========  ===================================================================

``TAG_DEPTH`` is a package parameter (2 to 4, set by the project macro
``JFA_TAG_DEPTH``, default 4). It sets the number of line tags that one
chip can queue, and the skew between chips that the block tolerates
follows it (sections 4.6 and 12.2).

2 Link packets
==============

A link lane receives one 16-bit word per ``clk_link`` cycle while its
``link_valid`` bit is high. A packet is one run of consecutive valid words
and carries one line of one chip. Its words are given below.

.. table:: Link packet

   ======  ======================================================================
   Word    Content
   ======  ======================================================================
   0       Frame number, 16 bits
   1       Bit 15 counter select, bits 14:8 reserved (ignored), bits 7:0 line number
   2       Reserved (ignored, included in the CRC)
   3-258   Pixels 0 to 255 of the line, 16-bit counts, in the chip's own order
   259     CRC-16 of words 0 to 258
   ======  ======================================================================

A correct packet is therefore 260 words long. ``link_valid`` is low for at
least one cycle between packets, so a line takes at least 261 link cycles.

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR), computed over the 16-bit words most significant
bit first. The CRC of the ASCII string ``123456789`` is 0x29B1. A lane
computes it one word per cycle.

2.1 Pixel pairing and slots
---------------------------

The lane pairs pixels ``2k`` and ``2k+1`` into FIFO word ``k`` of the line,
with pixel ``2k`` in bits 15:0 and pixel ``2k+1`` in bits 31:16. A line
always fills one 128-word slot, and the 512-word FIFO holds four slots.
The lane writes slots in order and its write pointer moves by one word for
every word written, so a packet starts on a slot boundary.

2.2 Length errors
-----------------

A packet of other than 260 words is flagged in its tag and is dropped by
the reader (section 4.2).

- A short packet is padded. From the link cycle after ``link_valid``
  falls, the lane writes zero words, one per link cycle, until the slot is
  full, and then pushes the tag. A packet that starts while the padding is
  still running is ignored whole and counted as an overflow, so a packet
  sent after the shortest gap behind a short packet of up to 258 words is
  ignored.
- A long packet is cut. Words after word 259 are not written, and the tag
  is pushed when ``link_valid`` falls. The CRC is taken from word 259.

2.3 Overflow
------------

A packet that starts while the FIFO has fewer than 128 free words, or
while the tag queue is full, is ignored whole. The lane's overflow flag is
set (register ``OVERFLOW``). The transmitter should never cause this,
because pause rises first (section 2.4).

2.4 Pause
---------

``link_pause[i]`` is decided in the link domain from lane ``i``'s write
pointer and its synchronized copy of the read pointer, and is registered
once. It is high when any of the following holds:

- the FIFO fill (written and not yet freed words) is at least
  ``PAUSE_THRESHOLD``;
- the tag queue holds ``TAG_DEPTH - 1`` or more tags;
- the link domain is in reset or waiting for its reload (section 5);
- the core domain is in reset, as seen in the link domain;
- BIST is requested or running (section 7).

When ``link_pause`` is high the transmitter finishes the packet in
progress and starts no new one. A packet starts at the first clock edge at
which the lane samples ``link_valid`` high after a low cycle. A FIFO write
at one ``clk_link`` edge reaches ``link_pause`` at the next ``clk_link``
edge, inside the specification's limit of one link cycle plus five core
cycles. ``PAUSE_THRESHOLD`` must be at most 385, so that a packet that
starts just before pause rises still finds a free slot and no line is lost
(section 12.3). The reset value is 320.

Pause falls as the reader frees words. A word freed at a ``clk_core``
edge is taken by the first synchronizer stage at the next ``clk_link``
edge and by the second stage at the edge after, and the lane compares the
fill from that copy with ``PAUSE_THRESHOLD``. When the freed word brings
the fill below the threshold and no other condition holds, ``link_pause``
falls at the third ``clk_link`` edge after that ``clk_core`` edge. This
holds exactly with ideal clocks, as in simulation. In silicon a
``clk_core`` edge inside the setup and hold window of the first stage may
be taken one link edge later. While nothing is written the fill only
falls, so pause falls once and stays low until the next packet raises the
fill.

3 Tags and FIFO pointers
========================

When a packet ends the lane pushes one tag into its chip's tag queue.
The fields of the tag are given below.

.. table:: Line tag (29 bits)

   ==========  =====  ==============================================
   Field       Bits   Meaning
   ==========  =====  ==============================================
   frame       16     Frame number of word 0
   counter     1      Counter select, word 1 bit 15
   line        8      Line number, word 1 bits 7:0
   slot        2      FIFO slot that holds the line
   crc_ok      1      Word 259 equals the computed CRC
   length_ok   1      The packet had exactly 260 words
   ==========  =====  ==============================================

The FIFO pointers are ten bits wide (nine address bits and a wrap bit).
The read pointer crosses to the link domain in Gray code, and the write
pointer stays in the link domain. The tag-queue pointers count
modulo ``2 x TAG_DEPTH`` in a Johnson code, so that every step changes one
bit at every depth from 2 to 4. Both pass through two-flop synchronizers.
The tag-queue entries are link-domain registers that the core domain reads
only behind its synchronized copy of the write pointer. They have no
reset, so a link reset changes no tag that the core still sees queued
until the reset of the write pointer has passed its synchronizer.

The read pointer frees words one at a time and in write order. When the
slot at the read pointer is marked done (read to its end, or dropped), the
reader advances the read pointer by one word per core cycle until it
reaches the next slot boundary. The first word is freed a fixed number of
core cycles after the slot is marked done, the same for every chip. A
slot whose tag is dropped while an earlier slot is still being read waits
until the earlier one is freed.
This keeps the Gray pointer to one step per change and never frees a word
that a mirrored read has not reached yet.

4 Frame aligner
===============

4.1 Next line
-------------

The aligner holds the next module line N, a frame number and a line
number, and broadcasts it to the sixteen readers. After line 255 of frame
F the next line is line 0 of frame F + 1 (modulo 2^16). Tags are ordered by
the 24-bit number ``frame x 256 + line`` in serial-number arithmetic: a tag
is older than N when ``(tag - N) mod 2^24`` is 2^23 or more, equal when it
is 0, and newer otherwise.

4.2 Reader status
-----------------

Each reader looks at the head of its tag queue and registers a two-bit
status that it returns to the aligner.

- A head tag with ``crc_ok`` or ``length_ok`` at 0 is dropped and its slot
  freed before any compare, because its header cannot be trusted.
- An older head is stale. It is dropped and its slot freed.
- A head equal to N gives ``MATCH``.
- A newer head gives ``NEWER``. The chip is missing for N and keeps the tag.
- No head gives ``NONE``.

The reader of a chip that is disabled in ``CHIP_ENABLE`` drops every head
tag, as it does for every chip while ``CONTROL.RUN`` is 0. A disabled chip
that keeps sending therefore never matches and never fills its FIFO.

A reader that is resynchronizing (after a link reset or BIST, section 4.5)
drops every head tag whose line is not 0. Each reader also drives its head
tag's counter select onto a per-row OR bus when its status is ``MATCH``, and
its frame number onto a frame OR bus when its status is ``MATCH`` and the
aligner selects it. The aligner takes the counter select of every line
from the row buses, and selects the matching chips one at a time at
acquisition to read their frames (section 4.4).

4.3 Release
-----------

A chip is excused from the wait when it is disabled in ``CHIP_ENABLE``,
when it is resynchronizing, or when it carries a time-out mark. The
aligner releases N when any of these holds:

- every enabled chip that is not excused shows ``MATCH`` or ``NEWER``,
  and there is at least one such chip;
- the time-out expires.

A chip whose tag queue or FIFO is full is paused and loses nothing, so a
full chip does not release a line. The chips that are later than it by
less than the time-out are waited for.

The time-out counter starts when the first enabled, unexcused chip shows
``MATCH`` or ``NEWER`` for N, and counts core cycles. A chip that already
shows its status in the first cycle after the hold-off received its tag
before N became the next line, so it is ahead of the others (section
4.6). A chip that was ahead while another waited-for chip was not stays
leading on the lines that follow. It leads no longer when it shows no
status at the first fresh status of a line, and no chip leads once every
waited-for chip does. A ``MATCH`` that appears after the first cycle of
listening on a chip that does not lead is fresh. ``NEWER`` is never
fresh, because its chip holds a later line. While no status is fresh,
the count runs to 65,535 cycles. The first fresh status starts the count
again from 0, and it then expires when it reaches ``TIMEOUT``. A chip is
therefore late when its tag comes ``TIMEOUT`` cycles after the first
fresh status. The counter restarts from 0 after every decision.

A time-out mark is set on each enabled chip whose status was ``NONE`` at
a decision by time-out, in an acquisition too. It is cleared as soon as
that chip shows ``MATCH`` or ``NEWER`` or drops a stale tag, and on every
chip when an acquisition starts. A silent chip therefore costs one
time-out and then no more waiting, so the other fifteen keep their
throughput. That time-out is 65,535 cycles when no other chip gives a
fresh status. A chip that is only a few cycles later than
the others after one lost line drops its next tag as stale, which clears
the mark, so it is waited for again from the following line. A chip that
is later than ``TIMEOUT`` on every line costs one time-out per line,
unless every other chip already holds each line when it becomes the
next, and it is then waited for.

The release decision takes exactly one core cycle, from the aligner's
registered copy of the status bits to the release register. It is neither
pipelined nor given a multicycle path, so that no read slot is lost. Each
reader registers the broadcast N and its head tag, then the key compare,
then its status, and the aligner registers the status again. The aligner
therefore ignores the status bits for six cycles after a release
(section 12.4).

At a release, the chips in ``MATCH`` are present and pop
their head tag into their release queue. Every other chip is missing. When
at least one chip is present the line is sent on both streams with its
missing mask. When no chip is present the line is skipped: nothing is sent
and ``LINES_SKIPPED`` counts it. In both cases N then advances. A line
whose tags were corrupted on every lane is therefore skipped, and the
next line follows.

The aligner does not release while either merge lane already holds two
released lines (one being read and one waiting). This is the only stall.

4.4 Acquisition
---------------

After a core reset, after a link reset, after BIST, and when
``CONTROL.RUN`` rises, the aligner has no N. It broadcasts ``acquire``,
and the readers then treat every head tag whose line is not 0 as stale and
show ``MATCH`` for a head tag of line 0 of any frame. The aligner decides
by the rules of section 4.3, but a decision in an acquisition releases
nothing.

The matching chips can hold line 0 of different frames. A chip whose
reader drops every tag (every chip while ``CONTROL.RUN`` is 0, and a
disabled chip) is not held back by its FIFO, while a stalled stream holds
the chips of its row, so a lead of a whole frame can build up in a few
milliseconds. At the decision the aligner selects the chips one per core
cycle, reads the frame number of each matching enabled chip from the
frame bus, and sets N to line 0 of the oldest of them in serial-number
order (section 4.1). This scan takes 21 cycles. The acquisition then ends, and after the hold-off line 0 of
that frame is released by the rules of section 4.3, with exactly the chips
that sent it present. A chip whose line 0 belongs to a newer frame shows
``NEWER`` and keeps its tag, so it is missing and paused until N reaches
its line. The oldest frame is taken because a chip behind N would drop
every tag as stale and stay behind, while a chip ahead is paused until
the others catch up. A chip is read only if it still shows ``MATCH`` and
is enabled when the scan reaches it, and a scan that finds none leaves the
acquisition running. The scan orders the frames of the chips that show
line 0 at the decision, in serial-number order, so they must lie within
2^15 frames of each other. A row held behind a stalled stream while
``CONTROL.RUN`` was 0 that shows no line 0 by the decision is marked at the
time-out, and its chips then drop their lines as stale until they reach
N. A link reset, BIST, a fall of ``CONTROL.RUN`` or a closing of the
core ports abandons the scan, and the acquisition starts again.

BIST keeps N. A chip that was later than the time-out on a line just
before BIST still holds that line and sends it after BIST, so in an
acquisition after BIST that follows a release the readers also treat a
line-0 tag older than N as stale, and no line is released twice.

While ``CONTROL.RUN`` is 0 the aligner releases nothing and the readers
drop every head tag, so the FIFOs drain and no link stays paused, except
the chips of a row whose merge lane holds released lines behind a stalled
stream. Their dropped slots wait behind those lines (section 3).

4.5 Resynchronization
---------------------

A chip resynchronizes after a reset of the link domain and after BIST.
Its reader then drops every head tag whose line is not 0. The first
line-0 tag with a good CRC and length ends the resynchronization, so it
counts in ``TAGS_STALE`` when it is stale. Because both events also start
an acquisition, every chip then waits for line 0 of a new frame. Outside
an acquisition a resynchronizing chip is excused until it shows a status
other than ``NONE`` or drops a stale tag. A chip whose first line 0 after
the event failed its CRC is therefore excused for the rest of that
frame. It is waited for again from its next line 0, or from the line
after it when that line 0 comes after its release.

4.6 Skew tolerance
------------------

A chip can be ahead of the slowest enabled chip by as many lines as its
FIFO and tag queue hold without pausing. At full link rate a line arrives
every 1,566 core cycles, and the merge lanes read faster than that
(section 12.1). With ``TAG_DEPTH`` 4 and ``PAUSE_THRESHOLD`` 320 a chip
can lead by two lines before it is paused, and a paused chip loses no
line. ``TIMEOUT`` should be set above the skew to be tolerated. Its reset
value, 3,136 cycles, covers two line times (section 12.2).

A chip that leads by about a line or more holds its tag for N before N
becomes the next line, and does not start the time-out (section 4.3).
The chips of a newer frame after an acquisition that found two frames
are such chips, as are chips that a paused or stalled row left lines
ahead. Their pause can then hold them to a little less than a line
ahead, so that each of their tags arrives just after N becomes the next
line. After an acquisition that found two frames the newer row leads by
1,512 core cycles at ``TAG_DEPTH`` 3 in the testbench's
``acquire_timeout`` run. Such chips stay leading (section 4.3), and the
time-out counts from the first chip behind them, so ``TIMEOUT`` needs to
exceed only the skew between the chips that send in step. A chip that
was never ahead and sends each line less than a line before the others
is skewed from them by that much, and ``TIMEOUT`` must exceed it.

5 Resets
========

5.1 Domains
-----------

Each clock domain has its own reset port, asserted asynchronously and
released through a reset synchronizer of two flip-flops in each clock
sub-tree of that domain. The resets and their lengths are given below.

.. table:: Resets

   ==============  ============  ================  ===========================
   Port            Domain        Minimum length    Settle count after release
   ==============  ============  ================  ===========================
   ``rst_core_n``  ``clk_core``  20 ns             32 core cycles
   ``rst_link_n``  ``clk_link``  110 ns            8 link cycles
   ``rst_reg_n``   ``clk_reg``   80 ns             8 register cycles
   ==============  ============  ================  ===========================

The minimum length is two cycles of the domain's own clock. A reset may be
asserted at any time, in any cycle of any transfer, alone or together with
the others, and the clocks keep running.

5.2 In-reset flags
------------------

Each domain keeps an in-reset flag, set asynchronously by its reset. The
other two domains see the flag through synchronizers. Each of them clears
its side of every FIFO, tag queue and handshake that it shares with the
domain in reset, holds that side clear for as long as it sees the flag, and
returns an acknowledgement while it does so. The flag falls only when the
domain's reset has been released for its settle count and both
acknowledgements are high. The register domain shares no FIFO with the
others and its handshakes tolerate a reset on either side, so its flag
waits only for its settle count. The settle count is longer than the round
trip of the synchronizers, so an acknowledgement left over from an earlier
reset has fallen before it is read. A reset of any length that reaches the
reset synchronizer is therefore seen by both other domains.

5.3 What each reset does
------------------------

The outcome of a reset of one domain alone is given below.

.. table:: Reset of one domain

   ================  ==============================================================================
   Reset             Outcome
   ================  ==============================================================================
   Core alone        The core logic returns to reset values. The link lanes discard the packet in
                     progress, clear their write pointers and tag queues and hold pause high. A
                     packet that a core reset cuts or refuses may set the lane's ``OVERFLOW`` bit.
                     Both ``tvalid`` outputs fall at once, even in mid-line. After the flag falls the
                     register block sends the core configuration again, and the core then opens its
                     ports and acquires (section 4.4).
   Link alone        The link lanes return to reset values and pause is high. The readers clear
                     their read pointers and tag queues. Every line released before the reset is
                     sent whole. In a line not yet read to its end, the pixels of chips not yet
                     read are sent as zero and the last word carries ``tuser`` as a line error
                     mark. Every chip resynchronizes. After the flag falls the register block
                     sends the link configuration again, and the lanes then drop pause.
   Register alone    ``reg_ack`` is low. The registers return to their reset values, and the block
                     sends them to the core and link shadows, which take them at the next line.
                     Streams and links are not interrupted.
   ================  ==============================================================================

Resets together behave as the union of the rows above. No port accepts a
transfer while the logic behind it is in reset or reloading: ``link_pause``
is high while the link or core domain is, the ``tvalid`` outputs are low
while the core domain is, and ``reg_ack`` is low while the register domain
is.

6 Merge lanes and packers
=========================

6.1 Module order
----------------

Merge lane ``r`` reads row ``r``: chips 0 to 7 for the upper row and 8 to 15
for the lower row. It reads two pixels per cycle, 128 words per chip, with
one cycle of two gap pixels (value 0) between neighbouring chips, which is
1,031 cycles and 2,062 pixels per line and row.

- Row 0 takes chips 0, 1, ... 7, reads each slot from word 0 to word 127
  and sends pixel ``2k`` before pixel ``2k+1``.
- Row 1 is mounted mirrored. It takes chips 15, 14, ... 8, reads each slot
  from word 127 to word 0 and sends pixel ``2k+1`` before pixel ``2k``.

A missing chip's 256 pixels are sent as zero. After the last word of a
chip's slot is read, the reader marks the slot done. With ``tready`` high,
the packet of a line that waits behind another starts two cycles after
the last word of that one, so a backlog takes 1,033 cycles a line, or
1,034 for a line with a frame header.

6.2 Packing
-----------

Each pixel is saturated to the width W of ``CONTROL.FORMAT`` (12, 8 or 4
bits): a count above ``2^W - 1`` is sent as ``2^W - 1``. The pixels of a
line form one bit stream, pixel ``p`` of the line in bits ``W x p`` to
``W x p + W - 1``, which is cut into 64-bit words, least significant bit
first. The last word is padded with zeros. The words of a line in each
format are given below.

.. table:: Pixel words per line and row

   ======  ===========  ==========  ===========================
   Format  Pixel bits   Words       ``tkeep`` of the last word
   ======  ===========  ==========  ===========================
   12-bit  24,744       387         0x1F
   8-bit   16,496       258         0x3F
   4-bit   8,248        129         0x7F
   ======  ===========  ==========  ===========================

Each packer takes ``CONTROL.FORMAT`` at the start of its own packet, so a
change never splits a packet, but after a write the two rows of one line
can differ.

6.3 Stream packets
------------------

Each released line is one packet on each stream, ended by ``tlast``. It
starts with a frame header word when the line is the first released line
of a new frame number, then a line header word, then the pixel words.
``tuser`` is high on the frame header word and on the last word of a line
cut by a link reset (section 5.3). The frame header goes ahead of the first
sent line whose frame number differs from that of the last sent line, and
ahead of the first line after an acquisition. Skipped lines do not count.
The header words are given in the interface datasheet.

7 Memory BIST
=============

A write of 1 to ``BIST_CONTROL.START`` starts a BIST of all sixteen FIFOs.
The datasheet of the SRAM forbids any access in the cycle before and after
a change of ``BIST_EN``, so BIST is entered only from a stopped data path.

1. The request reaches the core by handshake. The aligner stops releasing,
   and the merge lanes finish the lines already released.
2. The request reaches the link domain. Every lane finishes the packet in
   progress, pauses its link, holds its memory enable low, clears its
   write pointer and tag queue and acknowledges.
3. ``jfa_mbist`` holds every memory enable low for one cycle, sets
   ``BIST_EN`` from a core flip-flop, holds them low for one more cycle and
   runs March C- on all sixteen SRAMs at once: up(w0), up(r0,w1), up(r1,w0),
   down(r0,w1), down(r1,w0), up(r0), with the words all zero and all one.
   Writes use port A's BIST pins and reads port B's, 5,120 core cycles.
4. It keeps one idle cycle on each side of the fall of ``BIST_EN``, clears
   every reader, and releases the request. Every chip resynchronizes and the
   aligner acquires.

``BIST_STATUS`` then holds the result: one fail bit per chip, set when any
read of that chip's SRAM differed from the expected word. A BIST start
while BIST runs, or while the core domain is in reset, is ignored. Tags
dropped while BIST runs are not counted. A link reset during BIST does not
stop the march.

The order of the steps matters. The readers are cleared only after every
lane has stopped and cleared its write side, and the lanes restart only
after the readers are cleared, because clearing one side of a FIFO while
the other is active breaks the pointer arithmetic.

``A_BIST_CLK`` is ``clk_core`` through a clock gate and ``B_BIST_CLK`` is
joined to the ``B_CLK`` net, because the Liberty of the SRAM times
``B_DOUT`` from ``B_CLK`` alone.

8 Clocks and modes
==================

The block has the clocks below.

.. table:: Clocks

   ==================================  =======================  ==========  ==============================
   SDC clock                           Source                   Period      Setup / hold uncertainty
   ==================================  =======================  ==========  ==============================
   ``clk_core``                        port                     8.680 ns    0.261 / 0.050 ns
   ``clk_link``                        port                     52.083 ns   1.563 / 0.050 ns
   ``clk_reg``                         port                     40.000 ns   1.200 / 0.050 ns
   ``clk_test``                        port                     10.000 ns   0.300 / 0.050 ns
   ``clk_shift0`` to ``clk_shift3``    divider of ``clk_test``  40.000 ns   1.200 / 0.050 ns
   ==================================  =======================  ==========  ==============================

The four input clocks are asynchronous to each other. The shift clocks
rise at 0, 10, 20 and 30 ns of their period.

Timing is signed off in the four modes below.

.. table:: Modes

   ===========  =============  ============  ==========================  ==================================
   Mode         ``scan_mode``  ``scan_en``   BIST                        Clocks
   ===========  =============  ============  ==========================  ==================================
   ``func``     0              0             off                         ``clk_core``, ``clk_link``, ``clk_reg``
   ``bist``     0              0             ``BIST_EN`` from a flop     ``clk_core``, ``clk_link``, ``clk_reg``
   ``capture``  1              0             off                         ``clk_test``, shift clocks
   ``shift``    1              1             off                         ``clk_test``, shift clocks
   ===========  =============  ============  ==========================  ==================================

9 Scan and clock trees
======================

9.1 Groups and chains
---------------------

Every flip-flop is a scan flip-flop except the thirteen of the test
clock unit (``u_test_clocks``), which hold the divider, its scan-mode
synchronizer, ``scan_phase`` and the stage flip-flops of section 9.2.
There are sixteen chains in four groups. Chains ``4g`` to ``4g+3`` form
group ``g``, shift on ``clk_shift<g>`` and have equal lengths within one
flip-flop. Each clock sub-tree belongs to one group as a whole, and a
group holds a quarter of the scan flip-flops within 2%, so the chains of
different groups differ by as much (section 12.7). A chain never leaves
its group and never ends on a synchronizer's first stage. Where no choice
of the longer chains avoids such an end, as when a group divides evenly,
a flip-flop of no synchronizer is moved from before the cut to just after
the second stage. A lockup latch is placed where a chain passes between
clock sub-trees.

The chains are stitched before the clock trees are built, while the east
port registers still belong to their row sub-tree and the core common and
BIST sub-trees still have one root each. The clock stage then moves the
port registers to a branch of their own and splits those two sub-trees
by channel (section 9.4), so the chain hops between a row's port
registers and its other registers, and between the two roots of the
core common or BIST sub-tree, have no lockup latch. Their hold in
``shift`` rests on the balance of the roots within their group. On clock
stage trial C35, with placement parasitics at fast and before the ECO
stage, 7 of the 78 port hops missed hold by up to 0.018 ns (all in row
1) and 32 held by less than 0.05 ns, and the two regional hops held by
0.107 and 0.335 ns (``doc/design_review.rst``, row K3). The ECO stage's
hold repair covers ``shift``, and these hops have not been judged apart
on a routed layout.

9.2 Test clocking
-----------------

The divider is a two-bit Johnson counter on ``clk_test``. It is held in
reset until ``scan_mode``, passed through a two-flop synchronizer on
``clk_test``, is 1, so it always starts one fixed number of ``clk_test``
edges after ``scan_mode`` rises. The output ``scan_phase`` is high for the
``clk_test`` period that starts with the rising edge of ``clk_shift0``, so
the tester can find the phase of the shift clocks.

``scan_en`` and the scan-mode reset (taken from ``rst_core_n`` while
``scan_mode`` is 1) are captured by a flip-flop on ``clk_shift0`` and passed
along flip-flops on ``clk_shift1``, ``clk_shift2`` and ``clk_shift3``,
outside the chains. Group ``g`` takes its scan enable, clock-gate test
enable and reset from stage ``g``. These stage flip-flops are cleared
asynchronously while ``scan_mode`` is 0, so the scan enables are 0 in the
functional modes from power-up on. With ``scan_mode`` at 1 and
``rst_core_n`` held low for four or more shift clock periods, every
scanned flip-flop of every group is in reset, so the ports show their
reset values (``link_pause`` high, ``tvalid`` and ``reg_ack`` low). When
``rst_core_n`` rises, group ``g`` leaves reset at a rising edge of
``clk_shift<g>``.

9.3 Clock distribution
----------------------

The block has 38 clock sub-trees: the link and core sub-trees of each
chip slice, one for each row, and one each for the core common logic, the
BIST sequencer, the link common logic and the register block. Each starts
at a clock multiplexer that takes its functional clock while
``scan_mode`` is 0 and its group's shift clock while it is 1. The clock
stage builds the distribution above the multiplexers itself and leaves
only the sub-trees below them to the tree builder. Its cells are placed
on lines that the stage reads from the SRAM boxes, listed below for the
current floorplan. Clock nets are routed on Metal4 and Metal5 at the
default width and spacing.

.. table:: Lines of the clock distribution

   ======================  ==============================  ====================================
   Line                    Position (um)                   Taken from
   ======================  ==============================  ====================================
   Channel N centre line   y = 1,586.0                     midway between rows B and A
   Channel S centre line   y = 627.7                       midway between rows D and C
   Column nodes            x = 408.0, 1,113.6, 1,859.5,    centres of the SRAM columns
                           2,565.1
   Half nodes              x = 760.8, 2,212.3              midway between two column nodes
   Centre nodes            x = 1,486.6                     midway between the half nodes
   East strip              x = 3,007.0                     midway between column 3 and the
                                                           core's east edge
   ======================  ==============================  ====================================

The ``clk_core`` pin stays on the east edge between rows B and C, because
the stream outputs are timed against it (section 12.5). Two cells stand
at the pin. An ``sg13g2_buf_16`` drives the two row multiplexers and
their copies, so the east port registers see the clock early. An
``sg13g2_inv_16`` starts the trunk, which runs north and south along the
east strip and then west along each channel's centre line to the
channel's centre node, 2,110 um from the pin, through three inverters
spaced evenly, the last at the centre node. Each centre node drives a half
node 726 um away in each half of its channel, and each half node drives
the column nodes of its two columns, 353 um away. Every trunk cell is an
``sg13g2_inv_16``, whose stage at slow is about 0.07 ns faster than a
buffer's, and every path holds six, so the clock reaches the
multiplexers true. The slice multiplexers and the smaller roots of the
core common and BIST sub-trees hang on the column node nearest to them,
so they all sit at the same depth, with wires of equal length at every
level. The larger roots of the core common and BIST sub-trees serve trees
about 0.25 ns deeper than a slice's, and they hang on the centre node of
their channel, two inverters ahead of the column nodes.

Each shift group's driver stands beside the divider in the south strip.
Its tree is built of ``sg13g2_buf_16`` on the same plan as the trunk: a
path up the spine to the centre node of each channel that holds the
group's sub-trees, with the same number of buffers to both centre nodes,
then half and column nodes. The register block's multiplexer stands in
the south strip and takes the driver's net. The leaf sub-trees differ in
depth, so delay cells ahead of each multiplexer's shift input bring the
middle of the range of arrivals at its scan flip-flops, counted from its
own group's edge, to the latest of all sub-trees before any delay was
added. Capture paths between groups have a quarter of the shift period,
which is why all four groups take the same target. The skew within a
group is then the widest spread inside one of its leaf sub-trees, plus
the step of the delay cells (0.08 ns). No functional clock passes these
delay cells. The shift trees follow the trunk's plan but do not share its
arrival, because they start behind the divider, and no path is timed
between a shift clock and ``clk_core``.

9.4 Sub-trees
-------------

Each multiplexer is placed beside the register nearest to the centre of
its loads and held there while the trees are built, and an
``sg13g2_buf_16`` follows it. A sub-tree serves the loads within 700 um of
its multiplexer. Farther loads take a buffered branch of their own,
because the tree builder centres a tree on the box of its loads. They
wait on nets of their own while the trees are built, and each cluster
within 100 um takes a branch from the buffer behind its multiplexer
after the clock gates have been moved up their trees. On R9's placement
these are 37 loads in 19 clusters: 24 row registers (the merge lanes'
``read_request`` and ``read_last`` beside the readers, and the row reset
synchronizers), 8 clock gate copies, 3 BIST stop synchronizer stages and
2 lockup latches. Layout R11 was built before this order (trial C35),
with its branches below a tree buffer of the fourth or fifth level
(``doc/design_review.rst``, row K2). The core common and BIST sub-trees have registers in both
channels. The loads in the channel that holds fewer of them move to a
copy of the multiplexer in that channel, with the same inputs and select,
so each of the two has a north and a south root. A chain passes between
the two roots of one sub-tree without a lockup latch, since both belong
to one group. No RTL change is needed for either.

Leaf clusters hold eight sinks at most, as the kit's fanout limit
requires. A tree net left with more than eight loads is split under
buffers of eight loads each, and the tree's own buffers stay on the net
where there is room. Three kinds of clock pin are moved up their tree
after it is built, to the net of the buffer behind the multiplexer at
most:

- SRAM clock pins go toward the root of their sub-tree, so that each SRAM
  is clocked ahead of the flip-flops that drive its inputs, because its
  inputs need about 1.1 ns of hold at slow. The lead is planned at about
  0.7 ns. The BIST write clock follows its clock gate, whose clock pin is
  moved instead.
- Clock gates go up by the depth of their own tree and one level for the
  gate, so that gated registers are clocked with their neighbours.

A clock gate whose registers lie more than 400 um apart is copied, one
copy beside each cluster of its registers within 300 um, and every copy
takes the gate's clock, enable and test enable. The east port registers
of each row (those that drive the stream outputs) are clocked from a copy
of the row multiplexer with the same inputs and select. The ungated port
registers and the copies of the stream port gate, one for every eight
gated registers, hang on ``sg13g2_buf_16`` buffers of eight loads behind
that copy, and the gated registers take the output of their gate copy
directly. The port registers are planned to see ``clk_core`` about 1.5 ns
after the pin at slow, ahead of the rest of the core (section 12.5).
Tree buffers that legalization pushed across an SRAM row are moved back
beside their loads, and loads more than 300 um from their tree buffer
take a buffer of their own beside them. The clock stage stops when any
register's clock gate or multiplexer differs from the one that it had
before the trees were built.

The branches of one sub-tree then differ in depth: a far-load branch or
a buffer beside far loads has fewer levels than the tree beside it, and
a clock gate and its own tree have two more, which no lift above the
root buffer takes back. The leaf balance reads each sub-tree below its
multiplexer as a tree of cells, with the arrival at one flip-flop of each
leaf net at slow, and puts a delay cell ahead of every tree cell whose
latest flip-flop lies more than 0.25 ns before the sub-tree's latest,
sized to bring it to 0.10 ns before it, from the top down, in up to four
readings. The sub-tree's latest flip-flop, and so the core insertion
delay, does not move. Cells with an SRAM clock pin below them keep their
clock, as do the root buffers and the east port copies.

The shift balance of the clock stage then puts delay cells ahead of the
shift input of each multiplexer, so that the middles of the sub-trees'
ranges meet the latest of all four groups, each counted from its group's
edge. Routing moves those middles by up to about 0.25 ns against any
estimate made before it (``runs/cts.rst``, section 17.1), so each of the
two rounds of the ECO stage reads the middles again on the extraction
and adds delay cells ahead of the shift inputs whose middle lies 0.10 ns
or more before the latest. The functional clocks pass none of these
cells. In the same stage a clock gate whose enable keeps less than
0.30 ns of setup after sizing takes the smallest delay cell that covers
the gap ahead of its clock pin, where every register that it clocks
keeps 0.30 ns on the paths that it launches.

9.5 Clock budget
----------------

The budget below holds at slow with the late derate of 1.05. Its figures
are from the clock stage with parasitics estimated from placement, the
way ``make check-clock-tree`` reads a database before routing, on trial
C37, the stage of commit 2b8f66d on R9's placement (``runs/cts.rst``,
section 15). The same reading of R9's clock stage gave a core insertion
0.07 ns under that of its routed layout, and shift skews 0.25 to 0.76 ns
under it.

.. table:: Core insertion budget at slow

   ============================================  ============  ================
   Level                                         Budget (ns)   C37 (ns)
   ============================================  ============  ================
   Pin to a column node's multiplexer input      1.60          1.51 to 1.58
   Pin to a centre node's multiplexer input      1.25          1.18 and 1.21
   Multiplexer and its root buffer               0.40          0.39
   Slice sub-tree below its root buffer          0.80          0.81
   Common and BIST sub-trees below the root      1.15          0.97
   Latest register or SRAM clock pin             2.80          2.78
   ============================================  ============  ================

Routed, R13's latest ``clk_core`` pin arrives at 2.719 ns at slow
R15's at 2.714 ns and R16's at 2.733 ns
(``g_chip[12].u_fifo_reader.match_frame[1]``);
its levels were not read one by one.

The skew budget within a group is below. On R12, routed from C37's
stage, the far-load branches and the gated registers spread single
sub-trees over up to 0.60 ns, and routing moved the sub-tree middles of
one group up to about 0.25 ns apart against the stage's reading
(``runs/cts.rst``, section 17.1). The leaf balance of section 9.4 takes
the first out in the clock stage, and the ECO stage's shift balance the
second on the extraction. Layout R13 (commit 4329f59,
``runs/cts.rst``, section 17.5), is built so, and its figures are those of ``make check-clock-tree`` on its
final database with its extracted parasitics. The row sub-trees are not
split into west and east roots; with the leaf balance the widest spread
of one sub-tree read 0.33 ns at R13's clock stage.

.. table:: Shift group skew budget

   ============================================  ============  ================  ================
   Part                                          Budget (ns)   C37 stage (ns)    R13 routed (ns)
   ============================================  ============  ================  ================
   Widest spread of one leaf sub-tree            0.45          0.49 (row 0)      not read alone
   Sub-tree middles before the latest            0.10          0.08 to 0.24      0.000 to 0.188
                                                               over and under    (second ECO
                                                                                 round's reading)
   Skew within a group at slow                   0.55          0.598, 0.580,     0.398, 0.380,
                                                               0.484, 0.563      0.262, 0.446
   Skew within a group at fast                   0.55          0.375, 0.391,     0.195, 0.148,
                                                               0.578, 0.282      0.188, 0.200
   ============================================  ============  ================  ================

The routed balance takes the latest middle of all four groups as its
target and only adds delay, so a need under its smallest step of
0.16 ns (0.21 ns with the aim of 0.05 ns under the need) stays, and R13's
middles lie up to 0.188 ns before the latest.

Layouts R15 and R16 have R13's clock and route stages and add the ECO
stage's delay cells ahead of the clock pins of a few setup endpoints
(section 12.9). R15's skews within the groups are 0.400, 0.477, 0.263
and 0.448 ns at slow and 0.196, 0.216, 0.186 and 0.201 ns at fast, with
the latest ``clk_core`` pin at 2.714 ns (``runs/cts.rst``, section
17.6). R16, the layout of release 1.2, reads 0.406, 0.478, 0.272 and
0.450 ns at slow and 0.199, 0.217, 0.185 and 0.202 ns at fast, with the
latest ``clk_core`` pin at 2.733 ns (``runs/cts.rst``, section 17.7).

The ECO stage also trims the clock stage's delay cells above a shift
group's latest leaves while the group's range is over 0.52 ns in its own
reading (``flow/eco.tcl``). R22, the layout of the present RTL, reads
0.440, 0.511, 0.408 and 0.598 ns at slow and 0.234, 0.241, 0.187 and
0.247 ns at fast, with the latest ``clk_core`` pin at 2.622 ns
(``make check-clock-tree``, ``runs/route.rst``, section 30).

10 Floorplan and power
======================

10.1 Outline and SRAM field
---------------------------

The core outline is 1.5 times as wide as it is high, 3096.00 x 2063.88 um
inside a die of 3116.16 x 2086.56 um (section 12.6). It was sized at RTL
freeze and is held at those numbers since. The SRAMs form four rows of
four columns. Rows A and B face each other across the north channel,
rows C and D across the south channel, and rows B and C stand back to
back, separated only by their halos.

.. code-block:: text

    north edge: supply taps
    +--------------------------------------------------------------------+
    | w | row A (R0, pins down)  c0    c2   |s|  c4    c6     |  east    |
    | e | channel N: lanes, tag queues and readers 0 to 7    |  strip   |
    | s | row B (MX, pins up)    c1    c3   |p|  c5    c7     |          |
    | t | row C (R0, pins down)  c8    c10  |i|  c12   c14    |          |
    |   | channel S: lanes, tag queues and readers 8 to 15   |          |
    |   | row D (MX, pins up)    c9    c11  |n|  c13   c15    |          |
    |   | south strip                         |  register block, test  |
    +--------------------------------------------------------------------+
    west edge: links 0 to 7 at channel N, 8 to 15 at channel S,
               clk_link and rst_link_n between rows B and C
    east edge: axis0 at channel N, axis1 at channel S,
               clk_core and rst_core_n between rows B and C
    south edge: register, scan and test ports, below column 3 and the east strip

Chip ``2k`` of the upper row sits in row A and chip ``2k+1`` in row B, both
in column ``k``, and the lower row uses rows C and D the same way. The
four columns are 20 um apart within each half of the field, and the two
halves are separated by the spine between columns 1 and 2. The field
leaves a west strip and a wider east strip beside it (section 12.6).
Each SRAM has a halo of 5 um, widened to 10 um on its pin edge, and the
gaps within a row take no cells. The spine takes only buffers, so
that long crossings can be repeated. The space between rows B and C is
closed to cells, so that no slice logic is placed behind its SRAM.

10.2 Placement of the units
---------------------------

Each chip slice (lane, tag queue, reader) is held in the half of its
channel beside its SRAM's pins. The register block and the test clocks
are held in the south strip below column 3 and the east strip, beside
the south ports, so that their signals to the east strip cross no SRAM.
The east units (frame aligner, status counters, BIST sequencer, domain
control and configuration shadows of the core and link domains, merge
lanes and packers) take no region. The placer keeps them at the east end
of the channels, where they reach both channels without crossing an
SRAM, because folding them into a region crowded the strip and
congested its routes.

The readers' statuses, the release and the next-line broadcast run along
the channels on Metal3 and Metal5. The statuses and the counter select
buses and the frame bus are registered on arrival in the aligner, and the
one-hot select of the acquisition's frame scan is registered in the
aligner and taken by each reader into its frame register. The merge lanes gather a row's read
data with an OR of the readers, each of which drives 0 when it was not
read, so no chip select runs back along the channel. Only the register
block, the test clocks and the resets cross the SRAM rows, through the
spine, the 20 um gaps between SRAMs of a row and the west and east
strips. The spine is sized from the counted crossing signals (section
12.6).

The regions are applied after a free global placement, because the
placer diverges when a region lies beside fixed macros. Legalization may
then leave a cell a few rows over a region's edge. No cell may lie more
than 20 um outside its region, and the placement stage stops on one that
does.

10.3 Power grid
---------------

Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5
straps that cross every SRAM's Metal4 supply pins, and vertical TopMetal1
straps. The Metal5 straps lie over the SRAM rows only. The final database
of R9 holds 247 of them and none over a channel or a strip, so Metal5 is
left to signals and clocks there. Each net has a 3 um Metal5 strap and a 5 um
TopMetal1 strap every 37.8 um, so every SRAM meets at least one Metal5
strap of each net, and every run of rails between the SRAM halos meets a
TopMetal1 strap of each net. The SRAM array supply joins ``VDD``.
TopMetal2 belongs to the chip, which feeds each net through five
TopMetal1 taps on the north edge and five on the south edge, at the
straps nearest to 10, 30, 50, 70 and 90% of the die width.

11 Targets
==========

The block must meet the targets below at the corners and in the modes
named. The static IR drop limit is derived in section 12.8.

.. table:: Targets

   ==================================================  ======================================
   Target                                              Limit
   ==================================================  ======================================
   Setup and hold, every mode, slow corner             slack 0 or more
   Hold, every mode, fast corner                       slack 0 or more
   Core clock insertion delay                          3.0 ns or less
   Skew within each shift group                        0.6 ns or less
   Hold buffer area                                    under 10% of cell area
   Static IR drop per rail, both workloads             1.6% or less at the workload's power
   FIFO write to ``link_pause``                        95.5 ns or less
   Throughput of the sustained workload                2,600 pixels per 1,000 core cycles
   ==================================================  ======================================

The throughput is counted by the testbench's sustained workload as
``FIGURE pixels_per_kcycle``. It counts the chip pixels (gap pixels and
headers excluded) of the lines released from one release to the release
at least sixteen lines later, per 1,000 core cycles between those two
releases. At full link rate the sixteen chips deliver 4,096 pixels every
1,566 core cycles, which is 2,615.6.

12 Sizes and margins
====================

The main sizes of the design and the margins of the flow follow from the
requirements as shown below. Figures that a run measured name the run.
Layout R5 is recorded in ``runs/route.rst`` (section 13) and
``runs/signoff.rst`` (sections 12 to 14).

12.1 Line rate
--------------

A correct packet is 260 link words followed by at least one idle word, so
a chip delivers a line every 261 link cycles, which is 261 x 6 = 1,566
core cycles. A merge lane reads a row's line in 8 x 128 + 7 = 1,031 core
cycles, and 1,033 in a backlog (section 6.1), so it has 533 cycles to
spare on every line, and the FIFOs drain faster than the links fill them.

12.2 FIFO and tag queue depth
-----------------------------

A FIFO slot holds one line (256 pixels in 128 words), so the 512-word
FIFO holds four lines. At ``TAG_DEPTH`` 4 the tag queue holds one tag for
each slot. Pause rises at ``TAG_DEPTH - 1`` tags, and a packet is accepted
while fewer than ``TAG_DEPTH`` tags are queued, so the last entry, like
the last free slot, always takes the packet that the transmitter started
before it saw pause. The four slots therefore cover:

- the line at the head, waiting for release or being read
- a lead of ``TAG_DEPTH - 2`` = 2 lines over the slowest enabled chip
- the packet that starts just before pause rises

At full link rate a lead of two lines is 2 x 1,566 = 3,132 core cycles
(27.2 us). The reset value of ``TIMEOUT``, 3,136 cycles (0x0C40), lies
just above it. At ``TAG_DEPTH`` 2, the smallest that the
specification accepts, pause rises at one tag and a chip cannot lead.

12.3 Pause threshold and latency
--------------------------------

A packet is accepted while the fill is at most 512 - 128 = 384 words.
Once a packet and its padding are written, the fill can only fall until
the next packet starts. Pause is low only while the fill is below
``PAUSE_THRESHOLD``, so a threshold of at most 385 lets every packet that
was started on a low pause find a free slot. The testbench's ``pause``
run sets 385 with 384 words in every FIFO and checks that every lane
takes its next packet. The reset value, 320 words, is two and a half
slots, so the FIFO pauses a chip while its third line is written, as the
tag queue does when that line's tag is pushed.

The specification allows one link cycle plus five core cycles from a
FIFO write to ``link_pause``, which is 52.083 + 5 x 8.680 = 95.483 ns. The
lane registers pause once, so the logic takes one link cycle and leaves
43.4 ns for the clock insertion and the output path. Layout R5 measured
57.3 ns at slow (``make check-pause-latency``).

12.4 Aligner hold-off
---------------------

A release reaches the aligner's status register through the release
register, the reader's copy of N and its head tag, the key compare, the
reader's status register and the aligner's input register. A reader that
did not pop shows the new N there five cycles after the decision, and a
reader that popped shows its next head after six. The aligner ignores
the statuses for six cycles after a release, so it next decides in the
seventh, one cycle after the last of them. The cycle model of the
aligner and readers passes at hold-offs of six and five and fails at
four (``runs/model_checking.rst``, section 3.9).

12.5 Stream output budget
-------------------------

The stream outputs and ``axis*_tready`` are constrained at 65% of the
core period (5.642 ns) from the ``clk_core`` pin, because the chip does
not compensate the block's insertion delay. An output path therefore
has 35% of 8.680 ns, which is 3.038 ns, less the setup uncertainty of
0.261 ns, or 2.777 ns, for the clock insertion of its register, its
clock-to-output delay and the wire to the east edge. The port branch
(section 9.4) is planned at about 1.5 ns of insertion, which leaves about
1.3 ns for the register and the wire. On layout R5 the east port
registers had a mean insertion of 1.88 ns at slow, 0.71 ns ahead of the
core mean (``make check-clock-tree``), and the stream outputs met their
setup budget in every mode. The same run found ``axis0_tvalid`` 0.005 ns
short of its output hold at fast in ``capture`` and ``shift``.

12.6 Outline and spine
----------------------

At RTL freeze the standard cells, with every flip-flop counted at its scan
twin's area, took 917,936 um2 and the sixteen SRAMs 2,410,402 um2
(``runs/synthesis.rst``, section 3). At 52% utilization the core is
(917,936 + 2,410,402) / 0.52 = 6,400,650 um2, which at 1.5 : 1 is 3,098.5
x 2,065.7 um. The height is rounded to 546 rows of 3.78 um, and the width
to 1.5 times that in sites of 0.48 um (6,450 sites), which gives the core
of section 10.1 at 52.09%. The die adds 21 Metal2 pitches (10.08 um) on
the west and east and three rows (11.34 um) on the north and south, so
that the routing tracks from the die origin fit the cells' pin grid.
Layout R5 started at 52.41% with the netlist of the read path change and
ended at 56.44% (``make check-utilization``).

The spine must carry the signals that cross an SRAM row, at half of the
Metal2 and Metal4 tracks, less what the two 20 um gaps of the row carry.
On layout R5 row D, the most crossed, had 26 signals, which take 12.5 um,
so the gaps carry them and the spine is held at its minimum of 60 um.
Less its halos, that leaves 50 um of rails, more than the 43 um that a
run of rails needs to meet a TopMetal1 strap of each net (a pitch of
37.8 um plus a 5 um strap). The east strip is sized for its cells at 50%
density, 149,060 um2 over the core height, which is 144.4 um on R5. The
width that the field and the east cells leave is split equally between
the west and east strips, which gives 55.20 um and 198.19 um.

12.7 Scan chains
----------------

The block has 10,473 scan flip-flops, which is 2,618 for a quarter and
655 for a chain. The groups of the current RTL hold 2,626, 2,654, 2,607
and 2,586 scan flip-flops (at most 1.4% from a quarter), and each group is
cut into four chains that differ by one flip-flop at most. The chain
stage of layouts R21 and R22 cut chains of 656 or 657, 663 or 664, 651 or 652, and
646 or 647 flip-flops, so the longest shifts in 664 shift clock periods,
26.6 us at 25 MHz. ``handoff/jerboa_fa.scan.json`` describes the chains of the
layout named in it. The RTL of R16 held 11,024 scan flip-flops in chains
of up to 697. Layout R5, which had the groups of an earlier RTL (2,658, 2,821, 2,817 and 2,727, up to 3.6%
from a quarter), stitched chains of 663 to 706 flip-flops with 34 lockup
latches (its chain stage report).

12.8 IR drop limit
------------------

The specification limits the static IR drop to 2% per rail at 1.25 times
the power of each workload. The drop scales with the power, so the limit
is 2% / 1.25 = 1.6% at the workload's own power.

The power of the sustained workload is averaged over its whole run. The
shift workload stops the functional clocks and shifts random data into
all sixteen chains for 2,880 shift clock periods, four times 720, which
bounds the longest chain of section 12.7 with room for a new stitch. The
first 720 periods fill every chain, and the power is averaged over the
other 2,160 (86.4 us at 25 MHz) alone.

Layout R5 read 0.42% on ``VDD`` at 61.48 mW on the sustained workload.
Its shift reading, 0.34% at 50.58 mW, came from an earlier test that
shifted for 400 periods, fewer than the flip-flops of a chain, and was
averaged with the functional traffic of the rest of its run.

12.9 Timing margins of the flow
-------------------------------

The global route stage repairs setup to a margin of 0.10 ns. On layout R5
its setup estimate was within 0.084 ns of the extraction at 90% of 1,382
near-critical endpoints and within 0.323 ns at 99%, and too hopeful
on the long wires of the aligner's timer and the merge lanes
(``make estimate-error``). The margin covers the 90th percentile.

The ECO stage on the routed database repairs setup by sizing and pin
swaps alone, which keep every wire, to a margin of 0.3 ns. The resizer
reads a resized cell's nets from its own estimate, and on trial E4 on R5
it read +0.012 ns on a path where the extraction then read -0.191 ns, an
error of 0.20 ns. Hold is repaired by a delay cell at each failing
endpoint to a margin of 0.11 ns, because the nets of the new delay cells
are not extracted in the stage. On E4 the stage read +0.021 ns of hold at
fast where the sign-off read -0.057 ns, an error of 0.08 ns. Up to R15 the
margin was 0.10 ns, and on R15 the sign-off read +0.0959 ns at an SRAM
data input that neither ECO round had read under 0.10 ns, under the
+0.098 ns of release 1.1 (``runs/route.rst`` section 26).

Ahead of the sizing, each round reads setup on the extraction, and a
``clk_core`` register whose data input, or a clock gate whose enable,
stands under 0.35 ns takes delay cells ahead of its clock pin towards
0.37 ns. The delay is cut so that the registers it moves keep 0.35 ns on
the paths that they launch, come no later than the latest ``clk_core``
register, and stay within their shift group's latest register or its
earliest and 0.52 ns, under the group budget of 0.55 ns of section 9.5.
The sizing's own estimate cannot serve here: on R13 it read the
aligner's descriptor gate copies at 0.30 ns or more, where the
extraction had read +0.098 ns and the sign-off read +0.255 ns
(``runs/route.rst`` section 25).

Hold is repaired in every mode at the slow, typical and fast corners,
each timed in a session of its own as the sign-off times it. The stage's
own session holds only the ``func`` constraints, in which the paths
between the link and core sub-trees of a chip are asynchronous and not
timed. In ``capture`` and ``shift`` they run between shift clocks, and on
R5 they missed hold by up to 0.394 ns at typical. A delay cell is added
only where the setup slack of every mode exceeds its delay at slow by
0.05 ns. The stage runs twice, the second round from the extraction of
the first, because the first round's detailed route rebuilds the nets
that its new cells touch and changes their delays (trial E6,
``runs/route.rst`` section 17).
