.. --------------------------------------------------------------------
.. views.rst
.. Hand-off views of R7 and R8 and their read-back
.. --------------------------------------------------------------------

===================================
Hand-off views of layouts R7 and R8
===================================

1 The run on R7
===============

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

4 What was left open on R7
==========================

The scan-mode views of R7 as first written (section 2) fail their
read-back on 79 ports; those written with the fixed session (section 3)
pass. The read-back still leaves out the common clock path credit
(0.211 ns at slow in the scan modes), which the model cannot give. The
LEF, the Liberty and the hand-off SDC were read in OpenROAD only.

The project SDC's table of each port's worst slack shows -21.2 ns at
slow for 18 inputs of the register port that have no load
(``reg_addr[1:0]`` and ``reg_wdata[31:16]``). No path is timed from these
ports, and the figure is not a miss.

5 Views of layout R8
====================

5.1 The run
-----------

Layout R8 was built by ``make signoff`` from commit 7f0cba5, in a clone
with an empty build folder. Its views were written in that build folder
by ``make views -o gds FLOW_THREADS=4``, so that no flow stage ran, and
read back there by ``make views-check FLOW_THREADS=4``, whose port
sessions run at four threads as well. The view scripts are those of
7f0cba5, which hold the fixed model session of section 3, so all eight
models of R8 come from it. The GDS view is the flow's final GDS byte for
byte, and its SHA-256 is the one that the report of sign-off run
``workload`` gives for the GDS whose DRC and LVS passed.

The netlist view shows that the fix keeps every register's wire on R8
too. The ``clk_shift0`` driver net has three loads (the root buffer of
chip 0's sub-tree and the branch buffers ``u_branch_0`` and
``u_branch_1``), and all of them stay behind the driver in the model.
The inverter drivers of ``clk_shift2`` and ``clk_shift3``, whose loads
the session moves, have one load each.

The chain description in the views was written by ``make
scan-description`` on R8's database, and is the committed
``handoff/jerboa_fa.scan.json``. Against R7's it has one flip-flop more
(``u_aligner.low_count_full``, in chain 4, which is 682 long against
681), and chains 8 and 10 are 696 and 697 long against 697 and 696.

The run times are listed below.

.. table:: Run times on R8

   =====================  ============  ===========================================
   Target                 Time          Result
   =====================  ============  ===========================================
   ``make views``         11 min 9 s    every view written, four modes, two corners
   ``make views-check``   13 min 25 s   passed in every mode and corner
   ``make views-cases``   under 1 s     case failed as expected
   =====================  ============  ===========================================

The time of ``make views-check`` is read from the file times of its
output folder and log.

5.2 Read-back
-------------

Every mode and corner of R8 passed, as listed below. The last column
gives R7's largest difference, with the scan-mode models of the fixed
session (section 3).

.. table:: Read-back of the R8 views, against R7

   ===========  ======  ==========  ==========  ========  ==========  ========
   Mode         Corner  Pairs       Largest     Failures  Result      R7
                        compared    difference                        largest
   ===========  ======  ==========  ==========  ========  ==========  ========
   ``func``     slow    996         +0.015 ns   0         passed      +0.012
   ``func``     fast    996         +0.003 ns   0         passed      +0.003
   ``bist``     slow    996         +0.015 ns   0         passed      +0.012
   ``bist``     fast    996         +0.003 ns   0         passed      +0.003
   ``capture``  slow    1,064       +0.028 ns   0         passed      +0.014
   ``capture``  fast    1,064       +0.010 ns   0         passed      +0.007
   ``shift``    slow    1,062       +0.028 ns   0         passed      +0.014
   ``shift``    fast    1,062       +0.010 ns   0         passed      +0.007
   ===========  ======  ==========  ==========  ========  ==========  ========

In ``func`` and ``bist`` 35 pairs are bounded by exceptions and left out.
From ``capture`` at slow::

   ports      1064 port and side pairs compared, 0 bounded by exceptions and left out
   difference largest +0.028 ns, tolerance 0.050 ns
   hand-off   1064 of 1068 port and side pairs of the project SDC, slack -0.165 to +0.000 ns against it
   VIEWS CHECK PASSED

The 79 ports of group 0 that R7's first scan-mode models clocked late
are within the tolerance. The check prints only the largest difference,
so the capture read at slow was repeated in a copy of the check script
with a tolerance of 20 ps, on copies of the views and port tables. It
names four pairs, on the two inputs that are taken by a flip-flop on
``clk_shift0`` ahead of the groups::

   FAIL  rst_core_n: setup slack 13.130 ns from the model, 13.156 ns in the block (-0.025)
   FAIL  rst_core_n: hold slack 4.483 ns from the model, 4.454 ns in the block (+0.028)
   FAIL  scan_en: setup slack 14.486 ns from the model, 14.511 ns in the block (-0.025)
   FAIL  scan_en: hold slack 3.359 ns from the model, 3.330 ns in the block (+0.028)

Every other pair of that mode and corner is within 20 ps. Why these two
inputs read twice R7's largest difference was not traced.

The slack with the hand-off SDC agrees with the slack with the project
SDC to 0.000 ns in ``func`` and ``bist``. On the shift clocks the
hand-off SDC reads up to 0.165 ns lower at slow and 0.069 ns lower at
fast, and never higher (R7: 0.211 and 0.085 ns).

The port tables of the check also give R8's own port slack with the
project SDC. No signal port misses setup or hold in any mode or corner,
apart from the 18 unloaded inputs of section 4. The least setup slack
of a signal port is 0.318 ns at slow (``axis0_tready``, in ``func`` and
``bist``), and the least hold slack is 0.100 ns at fast
(``axis1_tdata[13]``, in ``capture`` and ``shift``). R7 missed setup by
up to 0.262 ns at five ``axis0`` outputs.

5.3 Failure case
----------------

``make views-cases`` was run in a build folder of its own, on
copies of R8's LEF, netlist, ``func`` slow Liberty and SDC and the
``func`` slow port tables, with ``VIEWS_DIR`` and ``VIEWS_CHECK`` pointing
at the copies and ``SCRIPTS_OPENROAD`` at two threads. The case failed
as expected on the LEF without ``link_pause[3]``::

   FAIL  link_pause[3]: no LEF pin
   FAIL  link_pause[3]: no setup arc to clk_link in the model
   FAIL  link_pause[3]: no hold arc to clk_link in the model
   VIEWS CHECK FAILED: 3

5.4 What is open
----------------

The read-back still leaves out the common clock path credit (0.165 ns
at slow in the scan modes). The LEF, the Liberty and the hand-off SDC
were read in OpenROAD only. The SPEF and physical netlist views were not
read back. ``make views`` copies the committed chain description, which
is R8's; a later layout needs ``make scan-description`` first.

6 Views of layout R11
=====================

``make views -o gds`` and ``make views-check -o gds`` were run at four
threads on a copy of layout R11's flow folder (``route.rst``, section 22)
in a clone of commit 2537bf9, whose views scripts write the pins'
antenna data. R11 is not a release, and the views of release 1.1 stay
those of R8. The read-back passed in all eight mode and corner sessions.
Every session found 557 of 557 signal pins of the LEF with their antenna
data, 18 of them inputs with a gate area of 0.

.. table:: Largest difference between the views and the block's own port slack on R11

   ===========  ==============  ==============
   Mode         slow (ns)       fast (ns)
   ===========  ==============  ==============
   ``func``     +0.015          +0.005
   ``bist``     +0.015          +0.005
   ``capture``  +0.025          -0.026
   ``shift``    +0.025          -0.026
   ===========  ==============  ==============

The tolerance is 0.050 ns. ``make script-cases`` on the same copy
missed no case, the new ``clock_inputs_bypassed_inverter`` among them.

7 Views of layout R13
=====================

``make views THREADS=8`` and ``make views-check THREADS=8`` were run in
the clone that built layout R13 (``route.rst``, section 24), whose every
stage was found unchanged by its hash, so the views are those of R13's
final database (679 s and 877 s, beside R13's sign-off runs). The
read-back passed in all eight mode and corner sessions. Every session
found 557 of 557 signal pins of the LEF with their antenna data, 18 of
them inputs with a gate area of 0.

.. table:: Largest difference between the views and the block's own port slack on R13

   ===========  ==============  ==============
   Mode         slow (ns)       fast (ns)
   ===========  ==============  ==============
   ``func``     +0.014          +0.004
   ``bist``     +0.014          +0.004
   ``capture``  +0.038          -0.038
   ``shift``    +0.038          -0.038
   ===========  ==============  ==============

The tolerance is 0.050 ns. Each view was written in a session of its
own, one mode and one corner at a time.

8 Views of layout R15
=====================

``make views THREADS=8`` and ``make views-check THREADS=8`` were run in
the clone that built layout R15 (``route.rst``, section 25), whose every
stage was found unchanged by its hash, beside R15's sign-off runs (647 s
and 1,003 s). The read-back passed in all eight mode and corner
sessions. Every session found 557 of 557 signal pins of the LEF with
their antenna data, 18 of them inputs with a gate area of 0.

.. table:: Largest difference between the views and the block's own port slack on R15

   ===========  ==============  ==============
   Mode         slow (ns)       fast (ns)
   ===========  ==============  ==============
   ``func``     +0.015          +0.004
   ``bist``     +0.015          +0.004
   ``capture``  +0.038          -0.038
   ``shift``    +0.038          -0.038
   ===========  ==============  ==============

The tolerance is 0.050 ns. The figures are R13's within 0.001 ns.


9 Views of layout R16
=====================

``make views THREADS=8`` and ``make views-check THREADS=8`` were run in
the clone that built layout R16 (``route.rst``, section 26), whose every
stage was found unchanged by its hash, beside R16's sign-off runs and
its extra DRC rules (607 s and 786 s). The read-back passed in all eight
mode and corner sessions. Every session found 557 of 557 signal pins of
the LEF with their antenna data, 18 of them inputs with a gate area of 0.

.. table:: Largest difference between the views and the block's own port slack on R16

   ===========  ==============  ==============
   Mode         slow (ns)       fast (ns)
   ===========  ==============  ==============
   ``func``     +0.014          +0.004
   ``bist``     +0.014          +0.004
   ``capture``  +0.038          -0.038
   ``shift``    +0.038          -0.038
   ===========  ==============  ==============

The tolerance is 0.050 ns. The figures are R15's within 0.001 ns.
