.. --------------------------------------------------------------------
.. views.rst
.. Hand-off views of layout R7 and their read-back
.. --------------------------------------------------------------------

==================================
Hand-off views of layout R7
==================================

1 The run
=========

Layout R7 was built by ``make signoff`` from commit a714d36. Its final
database, GDS, netlist, SPEF files and fill rules were copied into a
build folder of their own, and ``make views``, ``make views-check`` and
``make views-cases`` were run there with ``FLOW_DIR`` pointing at the
copy, ``-o gds`` so that no flow stage ran, and two threads
(``FLOW_THREADS=2``, and ``SCRIPTS_OPENROAD`` at ``-threads 2``). The
view scripts were those of commit 5b08101, which differs from a714d36 in
the clock tree stage only. The chain description in the views is R7's
own, written by ``make scan-description`` on R7's database, and it is
the committed ``handoff/jerboa_fa.scan.json`` byte for byte.

The run times are listed below.

.. table:: Run times on R7, two threads

   =====================  ============  ===========================================
   Target                 Time          Result
   =====================  ============  ===========================================
   ``make views``         11 min 26 s   every view written, four modes, two corners
   ``make views-check``   20 min 11 s   failed in ``capture`` and ``shift``
   ``make views-cases``   3 s           case failed as expected
   =====================  ============  ===========================================

``make views-check`` compares every port's worst setup and hold slack
through the Liberty and LEF views in a one-instance top with the block's
own on the routed database, both with the hand-off SDC, and allows 50 ps.
It passed in ``func`` and ``bist`` and failed in ``capture`` and ``shift``
at both corners, as listed below. R4's largest difference is given for
comparison.

.. table:: Read-back of the R7 views, against R4

   ===========  ======  ==========  ==========  ========  ==========  ========
   Mode         Corner  Pairs       Largest     Failures  Result      R4
                        compared    difference                        largest
   ===========  ======  ==========  ==========  ========  ==========  ========
   ``func``     slow    996         +0.012 ns   0         passed      +0.018
   ``func``     fast    996         +0.003 ns   0         passed      +0.005
   ``bist``     slow    996         +0.012 ns   0         passed      +0.018
   ``bist``     fast    996         +0.003 ns   0         passed      +0.005
   ``capture``  slow    1,064       -0.435 ns   158       failed      +0.014
   ``capture``  fast    1,064       -0.296 ns   158       failed      +0.007
   ``shift``    slow    1,062       -0.435 ns   158       failed      +0.013
   ``shift``    fast    1,062       -0.296 ns   158       failed      +0.007
   ===========  ======  ==========  ==========  ========  ==========  ========

In every failed mode and corner the same 79 ports fail on both sides:
the 76 ``axis0`` ports, ``scan_in[3]``, ``scan_out[2]`` and ``scan_out[3]``.
Each is timed on ``clk_shift0``. The other ports of group 0 and every
port of groups 1 to 3 are within 50 ps. From ``capture`` at slow::

   FAIL  axis0_tlast: setup slack 21.199 ns from the model, 21.617 ns in the block (-0.418)
   FAIL  axis0_tlast: hold slack 1.392 ns from the model, 1.013 ns in the block (+0.378)
   FAIL  scan_in[3]: hold slack 1.389 ns from the model, 1.824 ns in the block (-0.435)
   ports      1064 port and side pairs compared, 0 bounded by exceptions and left out
   difference largest -0.435 ns, tolerance 0.050 ns
   VIEWS CHECK FAILED: 158

The slack with the hand-off SDC against the slack with the project SDC,
which the check prints without judging it, agrees to 0.000 ns in
``func`` and ``bist``. On the shift clocks the hand-off SDC reads up to
0.211 ns lower at slow and 0.085 ns lower at fast, and never higher (R4:
0.183 and 0.075 ns), because the block's side is taken without the common
clock path credit.

``make views-cases`` failed as expected on the LEF without
``link_pause[3]``::

   FAIL  link_pause[3]: no LEF pin
   FAIL  link_pause[3]: no setup arc to clk_link in the model
   FAIL  link_pause[3]: no hold arc to clk_link in the model
   VIEWS CHECK FAILED: 3

2 Cause of the scan-mode misses
===============================

In R7 the output net of the ``clk_shift0`` driver has three loads. Two
are delay cells next to the driver that start the row 0 branches, one of
them through the row multiplexer's copy to the east port registers. The
third is the branch buffer of the chip sub-trees, 1.2 mm west and 0.6 mm
south of the driver, at the end of 0.417 pF of wire. A ``report_checks -format full_clock_expanded`` on
R7 at slow in ``capture`` shows the difference at the driver net::

   0.0945    0.2724    2.2107 ^ u_test_clocks.g_shift[0].u_driver.g_cell.u_cell/X (sg13g2_buf_16)
   0.1455    0.0451    2.2558 ^ clkbalance_36/A (sg13g2_dlygate4sd3_1)
   0.6181    0.3209    2.5316 ^ u_test_clocks.g_shift[0].u_driver.g_cell.u_branch_0/A (sg13g2_buf_16)
   0.1304    0.0366    2.2473 ^ clkbalance_30/A (sg13g2_dlygate4sd3_1)

The model session moves every load of the driver net onto the
``clk_test`` port net, which has none of that wire, and restores one
divider delay for each shift clock at the register that the hand-off SDC
names. For ``clk_shift0`` that register lies behind ``u_branch_0``::

   clk_shift0   divider 2.4939, nominal 4.7981 at g_chip[3].u_link_lane.link_word[8]$_DFF_PN0_/CLK from clkroot_41/A, hand-off SDC 4.7981

The divider delay therefore holds the 0.32 ns wire delay and the slow
edge (0.62 ns) at ``u_branch_0``, and the model gives it to the row 0
branches as well, which see under 0.05 ns of wire and an edge of 0.13
to 0.15 ns. Their registers come 0.38 to 0.44 ns late in the model at
slow and 0.26 to 0.30 ns at fast. These are the ``axis0`` port registers
and the row 0 merge lane registers at the ends of chains 2 and 3. The
driver nets of R4 were not examined.

No fix was made in that run.

3 Fix of the scan-mode model
============================

``flow/views_model.tcl`` now moves the input of each shift clock's
buffer driver onto the ``clk_test`` port net, in place of the loads of
the driver's output net. The driver, its net and the tree below keep
their cells and SPEF parasitics, so each register keeps its own wire
and edge behind the driver, and the one divider delay of each shift
clock covers only the path from ``clk_test`` to the driver's input. The
drivers of ``clk_shift2`` and ``clk_shift3`` are inverters
(``sg13g2_inv_16``), which would turn a clock created at the port; for
them the session moves the loads of the output net, as before. In R7
that net has one load for each, so nothing of its wire is lost.

The four scan-mode models of R7 were written again with the fixed
session (one OpenROAD session for each mode and corner, one thread),
and ``make views-check VIEWS_MODES="capture shift"`` was run on them
with the LEF, netlist and hand-off SDC of R7's views unchanged
(8 minutes at two threads):

.. table:: Read-back of the R7 scan-mode views with the fixed model session

   ============ ======= =========== ========== ========
   Mode         Corner  Pairs       Largest    Verdict
   ============ ======= =========== ========== ========
   ``capture``  slow    1062        +0.014 ns  passed
   ``capture``  fast    1062        +0.007 ns  passed
   ``shift``    slow    1062        +0.014 ns  passed
   ``shift``    fast    1062        +0.007 ns  passed
   ============ ======= =========== ========== ========

The ``func`` and ``bist`` models were not written again; the change
touches only the scan modes' branch of the session.

4 What is open
==============

The scan-mode views of R7 as first written (section 2) fail their
read-back on 79 ports; those written with the fixed session (section 3)
pass. The read-back still leaves out the common clock path credit
(0.211 ns at slow in the scan modes), which the model cannot give. The
LEF, the Liberty and the hand-off SDC were read in OpenROAD only.

The project SDC's table of each port's worst slack shows -21.2 ns at
slow for 18 inputs of the register port that have no load
(``reg_addr[1:0]`` and ``reg_wdata[31:16]``). No path is timed from these
ports, and the figure is not a miss.
