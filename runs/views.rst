.. --------------------------------------------------------------------
.. views.rst
.. Hand-off views of layout R4 and their read-back
.. --------------------------------------------------------------------

==================================
Hand-off views of layout R4
==================================

1 The run
=========

``make views`` and ``make views-check`` were run on a copy of R4's final
database, GDS, netlist and SPEF (``FLOW_DIR`` pointing at the copy, the
flow stages before ``views`` not rerun), at two threads. ``make views``
took 15 minutes for the four modes at both corners. ``make views-check``
compares every port's worst setup and hold slack through the Liberty and
LEF views in a one-instance top with the block's own on the routed
database, both with the hand-off SDC, and allows 50 ps. The chain
description that ``scripts/scan_description.tcl`` writes from R4's
database is the committed ``handoff/jerboa_fa.scan.json``, byte for byte.

The read-back passed in every mode at both corners, with the largest
difference below.

.. table:: Read-back of the R4 views

   ===========  =========================  =========================
   Mode         Slow                       Fast
   ===========  =========================  =========================
   ``func``     996 pairs, +0.018 ns       996 pairs, +0.005 ns
   ``bist``     996 pairs, +0.018 ns       996 pairs, +0.005 ns
   ``capture``  1,064 pairs, +0.014 ns     1,064 pairs, +0.007 ns
   ``shift``    1,062 pairs, +0.013 ns     1,062 pairs, +0.007 ns
   ===========  =========================  =========================

``make views-cases`` failed as expected on the LEF without
``link_pause[3]``::

   FAIL  link_pause[3]: no LEF pin
   FAIL  link_pause[3]: no setup arc to clk_link in the model
   FAIL  link_pause[3]: no hold arc to clk_link in the model
   VIEWS CHECK FAILED: 3

2 Causes and fixes
==================

The model writer (``write_timing_model``) showed four habits, each found
as a difference in the read-back of ``func`` at slow and fixed in the
view scripts.

- It leaves the SDC's derates out of every arc. A model written with
  and without the two ``set_timing_derate`` lines gave the same values
  (``link_data[0]`` setup -1.62046 ns, ``axis0_tlast`` clock-to-output
  2.36315 ns at 1 fF). The top now derates the model as a cell, and each
  input's check arcs are raised by the slack that the derates take from
  that port in the model's own session.
- After any timing update in the session it adds the SDC's port load to
  the output tables, which are indexed by load already: 2.45484 ns
  against 2.36315 ns at 1 fF for ``axis0_tlast``. The model is now
  written without port loads.
- Without driving cells the inputs see an ideal slew, and the first
  stage behind the register port and the clock roots read up to 69 ps
  optimistic. The model session now sets each input's slew to that of
  ``sg13g2_buf_4`` from the hand-off SDC's header.
- It relates a port only to a clock that enters at a port, so the scan
  modes at first had one arc (``scan_phase``) and none for the 315 ports
  on the shift clocks. The model session moves each shift tree onto the
  ``clk_test`` port net, creates the shift clocks there and stops each at
  the other trees. The writer also leaves out a clock's source latency,
  so each scan-mode port's arcs now take the nominal divider delay of its
  group (1.29 to 1.73 ns at slow).

The driving cells were checked on ``func`` at slow. A model written with
them, and otherwise as above, gives every ``clk_core`` arc 5 ps more
(insertion 4.28990 against 4.28471 ns, ``axis0_tlast`` 2.41503 against
2.40982 ns at 1 fF), which is the driver's delay into the port and which
the chip's own driver would add once more. The views are written without
them.

The hand-off SDC first added each reference register's arrival to output
delays as well as to input delays. ``scan_phase`` showed it: 0.86 ns
against the project SDC, twice its 0.43 ns arrival. The arrival is now
taken off output delays. The timer also added a shift clock's source
latency (1.74 ns for ``clk_shift0``) to delays that already held it, and
the delays now carry ``-source_latency_included``.

.. table:: Largest read-back difference, R4 at slow

   ====================================================  ==========  ==========
   Step                                                  ``func``    ``capture``
   ====================================================  ==========  ==========
   Model as written, top not derated                     +0.400 ns   no arcs
   Top derated, checks raised by the derates' slack      -0.101 ns
   Model without port loads                              +0.064 ns
   Input slews of the driving cells                      +0.018 ns
   Shift trees on ``clk_test``, source latency set                   -0.165 ns
   Divider delay in the arcs, real ``clk_test`` load                 +0.014 ns
   ====================================================  ==========  ==========

The block's own slack with the project SDC first differed from the
hand-off SDC by 0.15 ns on the link ports at slow. That session read the
SPEF after the SDC, so the project SDC picked its reference registers by
unrouted arrivals. The ports bounded by exceptions are left out of this
comparison, because the two tables take their slack in different ways. With the SPEF
read first, as the sign-off and the view scripts read it, the two agree
to within 0.001 ns in ``func`` and ``bist``, and the hand-off SDC reads at most
0.183 ns lower on the shift clocks, since the block's side is taken
without the common clock path credit.

3 What is open
==============

The block's side of the read-back leaves out the common clock path
credit (0.18 ns on ``axis0_tdata[0]`` in ``capture`` at slow), which the
model cannot give. The model's check arcs are scalar at the slews of
``sg13g2_buf_4``, and each scan-mode port takes the divider delay of the
clock that its SDC names. The LEF, the Liberty and the hand-off SDC were
read in OpenROAD only.
