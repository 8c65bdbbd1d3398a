.. --------------------------------------------------------------------
.. units.rst
.. Jerboa-FA hierarchy and unit interfaces
.. --------------------------------------------------------------------

==================================
Jerboa-FA hierarchy and interfaces
==================================

1 Hierarchy
===========

The top module ``jerboa_fa`` instantiates the units below. The instance
names are used by the constraints and the flow scripts, which find objects
by these names, so they are fixed.

.. table:: Instances

   ===========================  ======================  ==================================
   Instance                     Module                  Notes
   ===========================  ======================  ==================================
   ``g_chip[i].u_link_lane``    ``jfa_link_lane``       ``i`` = 0 to 15
   ``g_chip[i].u_tag_queue``    ``jfa_tag_queue``
   ``g_chip[i].u_fifo_reader``  ``jfa_fifo_reader``
   ``g_chip[i].u_fifo_sram``    ``jfa_fifo_sram``       holds ``u_ram``, the SRAM macro
   ``g_chip[i].u_link_root``    ``jfa_clock_root``      link sub-tree of chip ``i``
   ``g_chip[i].u_core_root``    ``jfa_clock_root``      core sub-tree of chip ``i``
   ``u_aligner``                ``jfa_aligner``
   ``u_status``                 ``jfa_status``          core counters and snapshots
   ``u_core_control``           ``jfa_domain_control``  core in-reset flag
   ``u_core_shadow``            ``jfa_shadow``          core configuration shadow
   ``u_core_common_root``       ``jfa_clock_root``      aligner, status, core control
   ``g_row[r].u_merge_lane``    ``jfa_merge_lane``      ``r`` = 0, 1
   ``g_row[r].u_packer``        ``jfa_packer``
   ``g_row[r].u_row_root``      ``jfa_clock_root``      merge lane and packer of row ``r``
   ``u_mbist``                  ``jfa_mbist``
   ``u_mbist_root``             ``jfa_clock_root``
   ``u_link_control``           ``jfa_domain_control``  link in-reset flag
   ``u_link_shadow``            ``jfa_shadow``          link configuration shadow
   ``u_link_common_root``       ``jfa_clock_root``      link control and shadow
   ``u_regs``                   ``jfa_regs``
   ``u_reg_control``            ``jfa_domain_control``  register in-reset flag
   ``u_reg_root``               ``jfa_clock_root``      register block
   ``u_test_clocks``            ``jfa_test_clocks``     shift clocks, scan enable stages
   ===========================  ======================  ==================================

Inside the wrappers the kit cell is the instance ``u_cell``, so a
constraint names for example ``g_chip[3].u_core_root.u_clock_mux.u_cell``.
In ``jfa_clock_buffer`` it sits in a generate block, ``g_cell.u_cell``.
``jfa_clock_root`` holds ``u_clock_mux`` (``jfa_clock_mux``) and
``u_reset_sync`` (``jfa_reset_sync``). ``jfa_test_clocks`` holds the divider
flip-flops ``divider_q[1:0]``, the shift clock drivers
``g_shift[g].u_driver`` (``jfa_clock_buffer``) whose outputs are the shift
clocks, the scan-mode synchronizer ``u_mode_sync`` and the stage
flip-flops ``stage_scan_enable[3:0]`` and ``stage_reset_n[3:0]``, and the
phase marker ``divider_phase_q``. The divider and the phase marker are the
only flip-flops that are not scanned. ``u_stop_sync`` in the top carries the
BIST stop request into the link domain.

2 Clock and reset roots
=======================

Every clock sub-tree starts at one ``jfa_clock_root``. It selects the
functional clock while ``scan_mode`` is 0 and the group's shift clock while
it is 1, and gives the sub-tree its reset: the domain's reset port through
a two-flop synchronizer in the functional modes, and the group's stage
reset in the scan modes. The group of each root is set in the top by the
localparam array ``SUBTREE_GROUP`` and is chosen so that every group holds a
quarter of the scan flip-flops.

.. table:: jfa_clock_root

   =======================  ===  ========================================================
   Port                     Dir  Function
   =======================  ===  ========================================================
   ``functional_clock``     in   Domain clock port
   ``shift_clock``          in   ``clk_shift<g>``
   ``scan_mode``            in   Mode select
   ``reset_n_async``        in   Domain reset port
   ``test_reset_n``         in   Stage reset of group ``g``
   ``clock``                out  Sub-tree clock
   ``reset_n``              out  Sub-tree reset, asynchronous assert, synchronous release
   =======================  ===  ========================================================

3 Cell wrappers
===============

.. table:: Cell wrappers

   ====================  ==================================================================================================  =======================================================
   Module                Kit cell                                                                                            Ports
   ====================  ==================================================================================================  =======================================================
   ``jfa_clock_gate``    ``sg13g2_slgcp_1``                                                                                  ``clock``, ``enable``, ``test_enable``, ``gated_clock``
   ``jfa_clock_mux``     ``sg13g2_mux2_2``                                                                                   ``clock0``, ``clock1``, ``select``, ``clock``
   ``jfa_clock_buffer``  ``sg13g2_buf_2`` or                                                                                 ``clock_in``, ``clock_out``; parameter ``INVERT``
                         ``sg13g2_inv_2``
   ``jfa_sync``          two ``sg13g2_dfrbpq_1`` ``clock``, ``reset_n``, ``data_in``, ``data_out``; parameter ``WIDTH``
   ``jfa_reset_sync``    two ``sg13g2_dfrbpq_1`` ``clock``, ``reset_n_async``, ``scan_mode``, ``test_reset_n``, ``reset_n``
   ====================  ==================================================================================================  =======================================================

``jfa_sync`` names its stages ``g_bit[b].u_stage1`` and ``g_bit[b].u_stage2``
(instances of the kit flip-flop), so that the constraints can bound every
first stage.

4 Unit interfaces
=================

Every unit has ``clock`` and ``reset_n`` from its root and ``test_enable``
(its group's scan enable, for its clock gates). Signals that cross between
domains are registered in the source domain and pass a ``jfa_sync`` in the
destination, or are held data qualified by a synchronized signal.

4.1 Link lane (link domain)
---------------------------

.. table:: jfa_link_lane

   ======================  ===  =====  ===========================================================
   Port                    Dir  Width  Function
   ======================  ===  =====  ===========================================================
   ``link_data``           in   16     Link word
   ``link_valid``          in   1      Link word valid
   ``link_pause``          out  1      Pause, registered, drives the port
   ``pause_threshold``     in   10     From the link shadow
   ``flush``               in   1      Discard now and hold clear (core reset seen, link not open)
   ``stop``                in   1      Finish the packet, then hold clear (BIST)
   ``stopped``             out  1      Holding clear with no packet and the memory idle
   ``read_pointer_gray``   in   10     Reader's read pointer, raw, synchronized inside
   ``tag_level``           in   3      Tags in the queue as seen by the link side
   ``tag_push``            out  1      Push one tag
   ``tag``                 out  29     Tag (``jfa_tag_t``)
   ``write_enable``        out  1      SRAM port A memory and write enable
   ``write_address``       out  9      SRAM port A address
   ``write_data``          out  32     SRAM port A data
   ``overflow``            out  1      Sticky, a packet was ignored
   ======================  ===  =====  ===========================================================

4.2 Tag queue (link and core domains)
-------------------------------------

.. table:: jfa_tag_queue

   =================  ===  =====  ======  ==================================
   Port               Dir  Width  Domain  Function
   =================  ===  =====  ======  ==================================
   ``write_clock``    in   1      link    Link sub-tree clock
   ``write_reset_n``  in   1      link
   ``write_clear``    in   1      link    Hold the write pointer at 0
   ``push``           in   1      link
   ``tag_in``         in   29     link
   ``write_level``    out  3      link    Tags held, link view
   ``read_clock``     in   1      core    Core sub-tree clock
   ``read_reset_n``   in   1      core
   ``read_clear``     in   1      core    Hold the read pointer at 0
   ``pop``            in   1      core
   ``head_valid``     out  1      core
   ``head``           out  29     core
   =================  ===  =====  ======  ==================================

4.3 FIFO reader (core domain)
-----------------------------

.. table:: jfa_fifo_reader

   ========================  ===  =====  =================================================================================
   Port                      Dir  Width  Function
   ========================  ===  =====  =================================================================================
   ``flush``                 in   1      Clear and hold (link reset seen, BIST clear, core not open)
   ``resync``                in   1      Pulse, start resynchronizing (section 4.5 of the specification)
   ``read_pointer_gray``     out  10     Read pointer, registered
   ``head_valid``, ``head``  in          From the tag queue
   ``pop``                   out  1      Pop the head tag
   ``next_frame``            in   16     Broadcast next line N
   ``next_line``             in   8
   ``acquire``               in   1
   ``acquire_floor``         in   1      In acquisition, a line-0 tag older than N is stale
   ``run``                   in   1      0: drop every head tag
   ``status``                out  2      Registered status (``STATUS_NONE`` 0, ``MATCH`` 1, ``NEWER`` 2)
   ``frame_select``          in   1      Drive the head frame (acquisition's frame scan)
   ``match_frame``           out  16     Head frame when ``MATCH`` and selected, else 0
   ``match_counter``         out  1      Head counter select, likewise
   ``release_take``          in   1      Pulse, pop the head into the release queue (two entries)
   ``release_drop``          in   1      Pulse, drop the head (matched but disabled)
   ``read_request``          in   1      From the merge lane, read one word of the oldest released slot
   ``read_word``             in   7      Word within the slot
   ``read_last``             in   1      With the last read of the slot, marks it done
   ``read_data``             out  32     Registered SRAM read data for one cycle, else 0
   ``drop_bad``              out  1      Pulse, a CRC or length tag was dropped
   ``drop_stale``            out  1      Pulse, a stale tag was dropped
   ``sram_*``                out         Port B and BIST pins of the SRAM wrapper
   ``bist_*``                in          Broadcast BIST commands (section 4.8)
   ``bist_fail``             out  1      Sticky compare failure
   ========================  ===  =====  =================================================================================

The reader samples ``read_request`` at core edge E and registers the SRAM
address at E, the SRAM takes it at E + 1, and ``read_data`` loads at E + 2.
It holds the word for one cycle and is cleared at E + 3 unless another
read follows, so a reader that was not read drives 0. A request with no
released slot reads nothing and returns 0 in the same way. A merge lane
that registers its request at edge k therefore sees the word after edge
k + 3 (``READ_LATENCY`` = 3). A BIST read loads ``read_data`` at the same
edge, and the collar compares it in the one cycle that it is held. The
scan bypass and the memory enable hold are in the SRAM wrapper.

The head compare takes three register stages. The head tag and the
broadcast N are copied into the reader, the key compare (equal, older) is
registered, and the status, frame, counter select and drops are registered from
it. Each stage is cleared when the head is popped, so no stage acts on a
head that has left the queue. A status therefore reflects a pop four
cycles after it. A ``release_take`` or ``release_drop`` that arrives in the
cycle after a drop of the reader's own (``drop_pending``) is ignored. It
can only name the dropped head, because the aligner registers the
statuses once more and no later head can have been reported by then. This
happens when a chip is disabled while its head is matched.

4.4 SRAM wrapper
----------------

``jfa_fifo_sram`` instantiates ``u_ram`` (``RM_IHPSG13_2P_512x32_c2_bm_bist``).
Port A writes on the link sub-tree clock and port B reads on the core
sub-tree clock. ``B_BIST_CLK`` is joined to ``B_CLK``. ``A_BIST_CLK`` is the
core clock through ``u_bist_clock_gate``, enabled while BIST is selected.
The wrapper ties ``A_DLY`` and ``B_DLY`` high, ``A_BM`` and ``A_BIST_BM`` high,
``A_REN`` and ``A_BIST_REN`` low, and the write pins and masks of port B and
its BIST port low. It holds every memory enable low while ``scan_mode`` is 1.
``A_DOUT`` is unused. The read data register of the reader takes
``A_DIN`` as its bypass in the scan modes.

4.5 Frame aligner
-----------------

Inputs are the sixteen registered statuses, the two row OR buses of
counter select (``match_counter`` of the chips of each row, ORed) and the
frame bus (``match_frame`` of all sixteen, ORed), which the aligner
registers again on arrival, the
core shadow (``run``, ``chip_enable``, ``timeout``), ``line_done`` of each
merge lane, ``hold`` from the BIST sequencer, ``open`` of the core domain,
and ``restart`` (pulse: acquire and resynchronize every chip). Outputs are
``frame_select[15:0]`` (one-hot, the chip that drives the frame bus during
the acquisition's frame scan), the broadcast N, ``acquire`` and ``acquire_floor`` (an acquisition after
BIST that follows a release), ``release_take[15:0]`` and
``release_drop[15:0]``, the release descriptor to both merge lanes
(``release_valid``, frame, line, counter select, missing mask, first line of
the frame), ``timeout_marks[15:0]``, ``idle`` (no released line
outstanding) and the event pulses ``line_released``, ``line_skipped`` and
``missing_count``.

4.6 Merge lane and packer
-------------------------

The merge lane of row ``r`` (parameter ``ROW``) keeps a two-entry queue of
release descriptors, drives ``read_request[7:0]``, the shared ``read_word``
and ``read_last[7:0]`` to the readers of its row, gathers their
``read_data`` with an OR, and pulses ``line_done`` when the row's line is
read. Only the reader that was read three cycles before drives a word, so
a gap, a missing chip or a lost line gathers 0 without a select. It sends beats of two pixels in module order to the packer, with
the line descriptor on the first beat and a ``lost`` flag when a link reset
was seen during the line. Flow control is by credits: the packer's input
buffer holds eight beats, and the merge lane issues a read only when a
credit is free, so beats in flight always have room.

The packer takes the format at the first beat of each line, sends the
headers, saturates and packs the pixels, and drives the stream port from
registers at the east edge. Its skid buffer registers ``tready``.

4.7 Register block and shadows
------------------------------

``jfa_regs`` serves the register port and holds the registers of the
register domain. For each shadow it runs a four-phase handshake: it holds
the data and raises the request, the ``jfa_shadow`` in the destination
captures the data when it sees the request and acknowledges, and the
request falls. A write during a handshake is sent by the next one. It sends
every shadow again when the register domain leaves reset and when it sees
the in-reset flag of the core or link domain fall. A status read starts a
four-phase snapshot handshake with ``jfa_status`` carrying the register
select. The BIST start is a four-phase request to ``jfa_mbist``.
``OVERFLOW`` bits pass a ``jfa_sync`` each.

4.8 BIST sequencer
------------------

``jfa_mbist`` takes the start request, raises ``hold`` to the aligner and,
through a synchronizer, ``stop`` to every lane, waits for the AND of the
lanes' ``stopped`` (synchronized) and for the aligner's ``idle``, and then
drives the broadcast commands: ``bist_select`` (the SRAMs' ``A_BIST_EN`` and
``B_BIST_EN``, from a core flip-flop), ``bist_write``, ``bist_read``,
``bist_address[8:0]``, ``bist_value`` (all-zero or all-one word),
``bist_compare`` and ``bist_expect`` timed to the read data register of the
collars. Each collar registers the commands once, so the sequencer counts
that cycle. At the end it pulses ``restart`` and keeps the fail mask.

4.9 Domain control
------------------

``jfa_domain_control`` (parameter ``SETTLE``) holds one domain's in-reset
flag. It synchronizes the flags of its two peers, gives them to the
domain's logic as ``peer_in_reset[1:0]``, and returns ``ack[1:0]`` one cycle
after its side is held clear. Its own flag falls when the reset has been
released for ``SETTLE`` cycles and both peers' acknowledgements are high.
``open`` rises when, after that, the domain's shadow has captured a reload
(``reload_done``). The register domain has no shadow and ties
``reload_done`` high.
