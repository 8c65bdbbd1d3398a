.. --------------------------------------------------------------------
.. constraints.rst
.. Timing constraints by mode
.. --------------------------------------------------------------------

============================
Jerboa-FA timing constraints
============================

Jerboa-FA is timed in four modes, each with its own SDC file in
``constraints/``. The functional mode ``func`` is the main one and reads
no other file of the project, so that a flow which copies it keeps it
whole. The ``bist`` mode reads it and frees the BIST select, and the
``shift`` mode reads the ``capture`` constraints and holds the scan
enable. Objects are found in the flat netlist by port, by the fixed
instance names of the hierarchy document (Jerboa-FA hierarchy and
interfaces, section 1) and by the register names that synthesis derives
from the RTL.

1 Clocks
========

The clocks below are created in the modes that each row lists. The four
input clocks are asynchronous to each other.

.. table:: Clocks

   ==============  ==============================  =========  ==========  ================  ==================
   Clock           Source                          Period     First rise  Setup / hold      Modes
   ==============  ==============================  =========  ==========  ================  ==================
   ``clk_core``    port ``clk_core``               8.680 ns   0 ns        0.261 / 0.050 ns  ``func``, ``bist``
   ``clk_link``    port ``clk_link``               52.083 ns  0 ns        1.563 / 0.050 ns  ``func``, ``bist``
   ``clk_reg``     port ``clk_reg``                40.000 ns  0 ns        1.200 / 0.050 ns  ``func``, ``bist``
   ``clk_test``    port ``clk_test``               10.000 ns  0 ns        0.300 / 0.050 ns  every mode
   ``clk_shift0``  shift clock driver 0, pin X     40.000 ns  0 ns        1.200 / 0.050 ns  every mode
   ``clk_shift1``  shift clock driver 1, pin X     40.000 ns  10 ns       1.200 / 0.050 ns  every mode
   ``clk_shift2``  shift clock driver 2, pin Y     40.000 ns  20 ns       1.200 / 0.050 ns  every mode
   ``clk_shift3``  shift clock driver 3, pin Y     40.000 ns  30 ns       1.200 / 0.050 ns  every mode
   ==============  ==============================  =========  ==========  ================  ==================

The shift clocks are generated from ``clk_test``, group ``g`` with the
test clock edges ``2g+1``, ``2g+5`` and ``2g+9``. Each is placed on the
output of its driver cell (``u_test_clocks.g_shift[g].u_driver``) and not
on the divider flip-flop, because the tree builder fails on a generated
clock at a register output. Drivers 2 and 3 invert the divider outputs.

In the functional modes the divider is held in reset and the test clocks
stand still. They are defined there all the same, so that the divider,
the scan-mode synchronizer and the scan enable stages are clocked and the
scan ports keep a bound. The root multiplexers deselect the shift clocks
by case analysis, and no path is timed on a shift clock at a functional
register. OpenSTA's ``check_setup`` still lists the registers behind the
multiplexers as having two clocks, because its clock network ignores case
values. The scan modes do not create the functional clocks, so no
register sees two clocks there.

2 Modes
=======

The modes are selected by the case values below.

.. table:: Case analysis by mode

   ===========  ==========================  =============  ===========  ==============================================
   Mode         File                        ``scan_mode``  ``scan_en``  Register outputs held
   ===========  ==========================  =============  ===========  ==============================================
   ``func``     ``jerboa_fa.func.sdc``      0              0            scan enable stages 0, BIST select and copies 0
   ``bist``     ``jerboa_fa.bist.sdc``      0              0            scan enable stages 0
   ``capture``  ``jerboa_fa.capture.sdc``   1              timed        none
   ``shift``    ``jerboa_fa.shift.sdc``     1              1            scan enable stages 1
   ===========  ==========================  =============  ===========  ==============================================

Case analysis does not pass a register, so three groups of register
outputs are held explicitly. The scan enable stages
(``u_test_clocks.*scan_enable*``) are cleared asynchronously while
``scan_mode`` is 0, and in shift each has taken ``scan_en`` at 1 before
the first shift edge. They drive the test enable of every clock gate and,
once the chains are stitched, every scan enable pin.

BIST is expressed by the BIST select alone. ``u_mbist.bist_select`` is set
only in the settle, march and exit states of the sequencer, and each
collar registers it once more (``g_chip[i].u_fifo_reader.sram_bist_select``).
In ``func`` both are held at 0. This stops the BIST write clock of every
SRAM at its clock gate, so the BIST port pins are not timed, and it
removes the paths that start at the select. In ``bist`` the values are
free, and the BIST port and the functional ports of each SRAM are timed
together. That is the worst case, since the datasheet forbids an access
only in the cycle on each side of a ``BIST_EN`` change, when every memory
enable is low. The collar registers, the ``B_DOUT`` paths to the read data
registers and the compare logic are timed in both modes.

3 Environment
=============

The derates and the port environment below apply in every mode.

.. table:: Environment

   ==============  ======================  ================================================
   Item            Value                   Reason
   ==============  ======================  ================================================
   Cell derate     0.95 early, 1.05 late   On-chip variation of the specification, 5%
   Net derate      0.95 early, 1.05 late   On-chip variation of the specification, 5%
   Input driver    ``sg13g2_buf_4``, X     Mid-size buffer, within the drive limit of 8
   Port load       20 fF on every port     About 100 um of chip wiring and one buffer input
   ==============  ======================  ================================================

The driver is set on the clock ports too. A timing view for the chip
should be written from constraints without it, or the driver is counted
into every arc of the view.

4 Port budgets
==============

4.1 Functional modes
--------------------

The port delays below hold in ``func`` and ``bist``. A budget counts from
the mean clock arrival at the registers, except on the east edge, where
it counts from the ``clk_core`` port because the chip does not compensate
the block's insertion delay. Every minimum delay is 0.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Input max
     - Output max
     - Share
   * - ``link_data``, ``link_valid``
     - ``clk_link``
     - mean
     - 23.437 ns
     -
     - 45%
   * - ``link_pause``
     - ``clk_link``
     - mean
     -
     - 20.833 ns
     - 40%
   * - ``axis0_tready``, ``axis1_tready``
     - ``clk_core``
     - port
     - 5.642 ns
     -
     - 65%
   * - other ``axis0_*`` and ``axis1_*``
     - ``clk_core``
     - port
     -
     - 5.642 ns
     - 65%
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - mean
     - 20.000 ns
     -
     - 50%
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - mean
     -
     - 16.000 ns
     - 40%
   * - ``scan_in[c]``
     - ``clk_shift`` of group ``c / 4``
     - mean
     - 20.000 ns
     -
     - 50%
   * - ``scan_out[c]``
     - ``clk_shift`` of group ``c / 4``
     - mean
     -
     - 16.000 ns
     - 40%
   * - ``scan_phase``
     - ``clk_test``
     - mean
     -
     - 4.000 ns
     - 40%

``scan_mode`` and ``scan_en`` are held by case analysis. The reset ports
are asynchronous and are bounded instead (section 5.2). With a minimum
input delay of 0 at the ``clk_core`` port, the two ``tready`` inputs need
hold delay equal to the insertion delay of their skid buffer registers,
which the flow repairs with delay cells.

4.2 Scan modes
--------------

In ``capture`` and ``shift`` every port is timed at 50% input (20.000 ns)
and 40% output (16.000 ns) of the shift clock of the registers behind it,
from the mean arrival of that clock, and ``scan_phase`` at 40% of
``clk_test`` (4.000 ns). Every minimum delay is 0. ``scan_en`` and
``rst_core_n`` are taken by the first stage flip-flop on ``clk_shift0``.
``rst_link_n``, ``rst_reg_n`` and the functional clock ports reach only
deselected multiplexer inputs. They take the same ``clk_shift0`` budget,
so that no input is left without a delay.

The group of a port is not typed into the constraints. It is read when
the file is loaded, from the shift clock driver that reaches the root
multiplexer of the port's sub-tree, through any buffers of the shift
clock tree. With the present ``SUBTREE_GROUP`` table of the top level the
groups are these.

.. table:: Scan mode port groups

   ========================================  ==========================  ==============
   Ports                                     Found at                    Clock
   ========================================  ==========================  ==============
   ``link_*`` of lanes 0 to 3                ``g_chip[i].u_link_root``   ``clk_shift0``
   ``link_*`` of lanes 4 to 7                ``g_chip[i].u_link_root``   ``clk_shift1``
   ``link_*`` of lanes 8 to 13               ``g_chip[i].u_link_root``   ``clk_shift2``
   ``link_*`` of lanes 14 and 15             ``g_chip[i].u_link_root``   ``clk_shift3``
   ``axis0_*``                               ``g_row[0].u_row_root``     ``clk_shift0``
   ``axis1_*``                               ``g_row[1].u_row_root``     ``clk_shift3``
   ``reg_*``                                 ``u_reg_root``              ``clk_shift2``
   ``scan_in[c]``, ``scan_out[c]``           chain ``c``                 group ``c / 4``
   ``scan_en``, resets, functional clocks    first stage                 ``clk_shift0``
   ``scan_phase``                            divider                     ``clk_test``
   ========================================  ==========================  ==============

5 Exceptions
============

5.1 Crossings
-------------

Every crossing between ``clk_core``, ``clk_link`` and ``clk_reg`` is
bounded by ``set_max_delay -ignore_clock_latency`` of 8.680 ns, one
``clk_core`` period and no more than one period of any source clock. None
has a hold check (``set_false_path -hold``). No clock groups and no full
false paths are used, so every crossing keeps its bound. The exceptions
exist only in the functional modes, because the scan modes time every
path on related shift clocks.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Endpoints
     - Sources
     - Reason
     - Cover
   * - First stages of the FIFO read pointer synchronizers
     - FIFO read pointer
     - Gray code, one bit changes per step. The bound keeps one pointer
       value within one source period.
     - The Gray register is loaded from the binary pointer plus one at
       each step, and the reader frees one word per step (block
       specification, section 3)
   * - First stages of the tag-queue pointer synchronizers
     - Tag-queue write and read pointers
     - Johnson code, one bit changes per step
     - Assertions in ``jfa_tag_queue`` on both synchronized pointers
   * - First stages in ``u_core_control``, ``u_link_control`` and
       ``u_reg_control``
     - In-reset flags and their acknowledgements
     - Levels held for the settle count
     - Settle count longer than the round trip (block specification,
       section 5.2)
   * - First stages of the shadow, snapshot and BIST synchronizers,
       ``u_stop_sync`` and the ``u_regs`` synchronizers
     - Requests, acknowledgements, BIST stop and stopped, overflow flags
     - Four-phase handshakes and held levels
     - Crossings check, synchroniser structure
   * - Core registers fed by the tag entries
     - ``g_chip[i].u_tag_queue.entry``
     - Written with the pointer step and read only after it has passed
       the synchronizer
     - Crossings check, qualified structure
   * - ``u_core_shadow.data_out``, ``u_link_shadow.data_out``
     - ``u_regs.core_config``, ``u_regs.link_config``
     - Held from before the request until the acknowledgement falls
     - Crossings check, qualified structure
   * - ``u_status.snapshot_data``
     - ``u_regs.snapshot_select``
     - Held for the whole snapshot handshake
     - Crossings check, qualified structure
   * - ``u_regs.reg_rdata``
     - ``u_status.snapshot_data``
     - Held until the next snapshot request
     - Crossings check, qualified structure

The data crossings have a whole core cycle of margin beyond the bound.
Data and its request, or a tag entry and its pointer step, leave the
source in the same edge. The request takes two destination edges to pass
its synchronizer, and the data is taken at the edge after that.

5.2 Reset ports
---------------

The three reset ports are asynchronous in the functional modes. Each is
bounded to one period of its own domain by ``set_max_delay
-ignore_clock_latency`` from the port (``rst_core_n`` 8.680 ns,
``rst_link_n`` 52.083 ns, ``rst_reg_n`` 40.000 ns), and none has a hold
check. The bound keeps the release within one cycle of the domain at
every reset synchronizer. In the scan modes ``rst_core_n`` is a timed
input, as section 4.2 gives.

5.3 Case analysis
-----------------

The case values of section 2 are exceptions too, and each has its reason
in the file. ``bist`` removes the two BIST select values of ``func`` with
``unset_case_analysis``. The values on ``scan_mode`` and ``scan_en`` are
those of the modes table of the block specification. The held register
outputs rest on the structure of ``jfa_test_clocks`` and ``jfa_mbist``,
and on the assertion in ``jfa_fifo_sram`` that every memory enable is low
in the cycle before and after each ``BIST_EN`` change.

No multicycle path is used, and no false path lies inside one clock.

6 Checks
========

The constraints were read on an OpenROAD-flow-scripts synthesis of the
present RTL and on the flow's placed database, whose scan flip-flops are
not yet stitched. In the scan modes OpenSTA's ``check_setup`` is clean.
In the functional modes it lists the three asynchronous reset ports, the
registers behind the root multiplexers (section 1) and the stage input
``u_test_clocks.test_reset_n[0]/D``, which only ``rst_core_n`` drives
while its clock stands still. A list of every path between two different
clocks showed each functional crossing bounded by a ``set_max_delay`` and
no hold path between them. ``signoff run --early`` passed its lock, sdc,
constrained and exceptions checks on the synthesized netlist and on the
placed database, and the crossings check passed on the synthesized
netlist with the entries of ``signoff/timing.toml``.

The scan data pins of the kit's scan flip-flops are checked for setup and
hold in the functional modes as well, because their Liberty gives those
checks no scan enable condition. In ``func`` and ``bist`` the paths from
``scan_in`` and to ``scan_out`` therefore cross between the stopped shift
clocks and the functional clocks. Each is bounded by a ``set_max_delay`` of
one shift period (40 ns) and has no hold check toward or from a
functional clock. With ``scan_mode`` held at 0 no register takes a shift
clock, so that covers every scan port path in these modes; the flow,
which leaves ``scan_mode`` free, still sees the hold of those paths on the
shift clocks and repairs it as ``capture`` and ``shift`` time it. The
chain hops inside one
functional domain keep their setup and hold checks. A hop between domains
passes through a lockup latch on the launching domain's clock, and the
path from that latch to the next scan data pin, which is under another
functional clock, takes the same bound of 40 ns and no hold check.
