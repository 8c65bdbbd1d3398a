.. --------------------------------------------------------------------
.. interface.rst
.. Jerboa-FA ports, registers and stream format
.. --------------------------------------------------------------------

===============================
Jerboa-FA interface datasheet
===============================

1 Ports
=======

Lane ``i`` uses bits ``16i+15:16i`` of ``link_data`` and bit ``i`` of the
one-bit link buses. Every port is listed below with its clock and its
budget, as a share of that clock's period.

.. table:: Ports

   ================  ===  =====  =====  ==================================================  ==========================
   Port              Dir  Width  Edge   Clock and budget                                    Function
   ================  ===  =====  =====  ==================================================  ==========================
   ``clk_link``      in   1      west                                                       Link word clock, 19.2 MHz
   ``rst_link_n``    in   1      west   asynchronous                                        Link domain reset, low
   ``link_data``     in   256    west   ``clk_link``, input 45%                             Link words
   ``link_valid``    in   16     west   ``clk_link``, input 45%                             Packet word valid
   ``link_pause``    out  16     west   ``clk_link``, output 40%                            Pause request
   ``clk_core``      in   1      east                                                       Core clock, 115.2 MHz
   ``rst_core_n``    in   1      east   asynchronous                                        Core domain reset, low
   ``axis0_tdata``   out  64     east   ``clk_core``, 65%, at the clock pin                 Row 0 stream
   ``axis0_tkeep``   out  8      east   same                                                Byte valid
   ``axis0_tlast``   out  1      east   same                                                Last word of a line
   ``axis0_tuser``   out  1      east   same                                                Frame start or line error
   ``axis0_tvalid``  out  1      east   same                                                Word valid
   ``axis0_tready``  in   1      east   ``clk_core``, input 65%                             Receiver ready
   ``axis1_*``                          as ``axis0_*``                                      Row 1 stream
   ``clk_reg``       in   1      south                                                      Register clock, 25 MHz
   ``rst_reg_n``     in   1      south  asynchronous                                        Register domain reset, low
   ``reg_req``       in   1      south  ``clk_reg``, input 50%                              Request
   ``reg_write``     in   1      south  same                                                1 write, 0 read
   ``reg_addr``      in   8      south  same                                                Byte address
   ``reg_wdata``     in   32     south  same                                                Write data
   ``reg_ack``       out  1      south  ``clk_reg``, output 40%                             Acknowledge
   ``reg_rdata``     out  32     south  same                                                Read data
   ``clk_test``      in   1      south                                                      Test clock, 100 MHz
   ``scan_mode``     in   1      south  static                                              Scan modes
   ``scan_en``       in   1      south  ``clk_shift0``, input 50%                           Shift enable
   ``scan_in``       in   16     south  shift clock of its group, input 50%                 Chain inputs
   ``scan_out``      out  16     south  shift clock of its group, output 40% Chain outputs
   ``scan_phase``    out  1      south  ``clk_test``, output 40%                            Shift clock phase
   ================  ===  =====  =====  ==================================================  ==========================

In the scan modes every port is timed at 50% input and 40% output of its
shift clock. Chain ``c`` belongs to group ``c / 4``. The east budget is held
against the clock pin, because the chip does not compensate the block's
insertion delay.

2 Link port
===========

The link protocol and packet format are given in the block specification
(sections 2 and 2.4). The rules at the port are these.

- Words are sampled at the rising edge of ``clk_link``. A packet is a run
  of words with ``link_valid`` high, and starts at the first edge with
  ``link_valid`` high after an edge with it low.
- The transmitter samples ``link_pause`` at each edge. While it is high the
  transmitter finishes the packet in progress and starts no new one.
- When a packet ends in the cycle in which pause rises, the next packet
  waits. A packet that starts in the cycle in which pause rises is
  accepted whole.
- A packet that starts while its FIFO cannot take a line is ignored and
  sets the lane's bit in ``OVERFLOW``.

3 Stream ports
==============

Both streams follow AXI4-Stream. A word is transferred at a rising edge of
``clk_core`` with ``tvalid`` and ``tready`` both high. Once ``tvalid`` is
high it stays high, with the word unchanged, until the word is
transferred. The only exception is a core reset, which drops ``tvalid`` at
once. ``tready`` is registered in a skid buffer at the port, so it may fall
in any cycle. While ``tvalid`` is low, ``tdata``, ``tkeep``, ``tlast`` and
``tuser`` hold their values, so they change only at a rising edge of
``clk_core`` after which ``tvalid`` is high, or at a core reset.

3.1 Packets
-----------

Each released line is one packet on each stream. The words of a packet,
in order, are:

1. the frame header, when the line is the first released line of a new
   frame number (``tuser`` = 1);
2. the line header;
3. the pixel words (section 6.2 of the block specification), the last of
   them with ``tlast`` = 1, and ``tkeep`` below 0xFF on that word only.

``tkeep`` is 0xFF on every other word. ``tuser`` is 1 on the last word of a
line when a link reset cut the line (the remaining pixels are zero), and 0
on every other pixel or line header word.

.. table:: Frame header word

   =====  ======================================================================
   Bits   Content
   =====  ======================================================================
   63:56  0xF1
   55:52  0
   51     Counter select of the line, the OR over its present chips of both rows
   50:49  Format (0 12-bit, 1 8-bit, 2 4-bit)
   48     Row (0 for ``axis0``, 1 for ``axis1``)
   47:40  Enabled chips of the row, bit ``k`` for chip ``8 x row + k``
   39:32  0
   31:16  Frame number
   15:0   0
   =====  ======================================================================

.. table:: Line header word

   =====  ======================================================================
   Bits   Content
   =====  ======================================================================
   63:56  0xE1
   55:52  0
   51     Counter select of the line, the OR over its present chips of both rows
   50:49  Format
   48     Row
   47:40  Missing chips of the row, bit ``k`` for chip ``8 x row + k``
   39:32  Line number
   31:16  Frame number
   15:0   Number of pixel words that follow
   =====  ======================================================================

A chip is missing when it is disabled, resynchronizing, timed out, or
holds no valid tag for the line at the release.

4 Register port
===============

The register port is a four-phase request/acknowledge handshake on
``clk_reg``. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is
high. The block raises ``reg_ack`` when the transfer is done, with
``reg_rdata`` valid for a read. The requester then drops ``reg_req``, and
the block drops ``reg_ack`` in the next cycle. A new request may be raised
once ``reg_ack`` is low. A transfer ends only when ``reg_ack`` says so, and
the number of cycles before it is not fixed. ``reg_rdata`` holds the read
data for as long as ``reg_ack`` is high, and is 0 outside a read
acknowledge. A request still held when a register reset ends is carried
out then, on the reset registers.

``reg_addr`` is a byte address of a 32-bit register, and its two low bits
are ignored. An address that holds no register reads 0 and ignores writes.
Writes to read-only registers are ignored. Every transfer is acknowledged.

4.1 Register map
----------------

.. table:: Registers

   ======  ===================  ======  ==========  ============================================================
   Offset  Name                 Access  Reset       Content
   ======  ===================  ======  ==========  ============================================================
   0x00    ``ID``               RO      0x4A464101  Block identifier
   0x04    ``CONTROL``          RW      0x00000001  Bit 0 RUN, bits 2:1 FORMAT
   0x08    ``CHIP_ENABLE``      RW      0x0000FFFF  Bit ``i`` enables chip ``i``
   0x0C    ``TIMEOUT``          RW      0x00000C40  Bits 15:0, time-out in core cycles
   0x10    ``PAUSE_THRESHOLD``  RW      0x00000140  Bits 9:0, FIFO fill in words that raises pause
   0x14    ``BIST_CONTROL``     WO      0           Bit 0 START (reads 0)
   0x18    ``BIST_STATUS``      RO      0           Bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits 31:16 fail per chip
   0x1C    ``STATUS``           RO      see text    Bit 0 CORE_OPEN, bit 1 LINK_OPEN, bit 2 ACQUIRE
   0x20    ``LINES_RELEASED``   RO      0           Lines sent, 32-bit counter
   0x24    ``LINES_SKIPPED``    RO      0           Lines skipped with no chip present
   0x28    ``CHIPS_MISSING``    RO      0           Missing chips summed over sent lines
   0x2C    ``TAGS_BAD``         RO      0           Tags dropped for CRC or length errors
   0x30    ``TAGS_STALE``       RO      0           Tags dropped as stale
   0x34    ``OVERFLOW``         RO      0           Bit ``i``: lane ``i`` ignored a packet
   0x38    ``TIMEOUT_MARKS``    RO      0           Bit ``i``: chip ``i`` carries a time-out mark
   ======  ===================  ======  ==========  ============================================================

Bits not listed read 0 and ignore writes. FORMAT 3 is kept as written,
packs as 12-bit and is sent as 0 in the headers. ``CHIPS_MISSING`` adds
the missing chips of every sent line, disabled chips included.
``TAGS_BAD`` counts every tag dropped for a CRC or length error except
while BIST runs. ``TAGS_STALE`` includes the tags dropped during an
acquisition, but not those dropped while a chip resynchronizes or is
disabled, while RUN is 0 or while BIST runs. The first line-0 tag ends the
resynchronization, so it counts in ``TAGS_STALE`` when it is stale. The
counters count from the core reset, wrap at 2^32 and are cleared by a core
reset only. ``OVERFLOW`` is cleared by a link reset only. ``STATUS`` bits
0 and 1 are kept in the register domain. CORE_OPEN is 1 once a reload of
the core shadow has been acknowledged after the core's in-reset flag fell,
and LINK_OPEN likewise for the link domain.

The registers ``BIST_STATUS``, ``STATUS`` bit 2, the counters and
``TIMEOUT_MARKS`` live in the core domain and are read by a handshake
snapshot, so their read takes several register cycles. While the core
domain is in reset they read 0 and are acknowledged without a snapshot.

4.2 Configuration shadows
-------------------------

``CONTROL``, ``CHIP_ENABLE`` and ``TIMEOUT`` have shadows in the core domain
and ``PAUSE_THRESHOLD`` has one in the link domain. A write updates the
register, is acknowledged, and is then sent to its shadow by handshake, so
it is in force a few cycles of the slower clock later. A write is never
lost: when writes follow faster than the handshake, the shadow receives
the last value. After a reset of the core or link domain, and after a
reset of the register domain, every shadow of the domain is sent again.

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Requests that meet

   ================================================  ===============================================================
   Case                                              Outcome
   ================================================  ===============================================================
   Write of a register while the line is being sent  FORMAT applies from the next packet of each stream,
                                                     and the missing mask from the next line. RUN = 0
                                                     stops releases after the lines already released.
                                                     ``CHIP_ENABLE`` and ``TIMEOUT`` apply from the next release
                                                     decision.
   Write of ``PAUSE_THRESHOLD`` during a packet      Applies from the next link cycle. The packet is finished.
   Register write or read during BIST                Done as usual. Shadows are in force after BIST.
   ``BIST_CONTROL.START`` while BIST runs            Ignored.
   ``BIST_CONTROL.START`` with RUN = 0               BIST runs. RUN keeps its value.
   Pause rising and a packet ending in one cycle     The next packet waits.
   Pause rising and a packet starting in one cycle   The packet is accepted whole.
   Packet start while padding a short packet         The new packet is ignored and counted in ``OVERFLOW``.
   Time-out and the last tag awaited in one cycle    One release. Chips with ``NONE`` get time-out marks.
   Chip disabled during an acquisition's frame scan  The chip is left out of the scan.
   Release and a merge lane finishing in one cycle   The finish is counted first, so the release is allowed.
   Write of a register and its reload in one cycle   The shadow receives the written value.
   Status read and core reset                        The read returns 0 or the snapshot, and is acknowledged.
   Link reset during a line being sent or waiting    Every line released before the reset is sent whole. In a
                                                     line not yet read to its end, the pixels of chips not yet
                                                     read are zero and the last word carries ``tuser``.
   Core reset during a line being sent               ``tvalid`` falls at once and the packet is not completed.
   ================================================  ===============================================================
