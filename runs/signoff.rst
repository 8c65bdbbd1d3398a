.. --------------------------------------------------------------------
.. signoff.rst
.. Sign-off checks on the routed layout R2
.. --------------------------------------------------------------------

=================================
Sign-off checks on layout R2
=================================

1 Runs
======

The checks were run group by group with ``--only``, each with its own
output folder, on the final database of R2 (``runs/route.rst``), because
the whole ``make signoff`` would not have finished in the time left. The
layout is that of ``build/flow2b``, written by ``final.tcl`` from the
routed database of R2 with the fill rules without TopMetal2. The timing
group was run on ``build/flow2a``, the same routed database with the
kit's full fill rules, and gate-level simulation on its netlist, which is
the same. Function, coverage and mutants ran on the RTL of commit 7ccb6c0
(``runs/bench.rst``). The whole run, the shift workload's power variant
and ``--record`` have not been run. Each command below is ``signoff run
signoff/jerboa_fa.toml`` with ``-D flow=`` the folder and ``--only``
the checks or groups given.

.. table:: Checks

   ======================================  ==================================================  ==========
   Options                                 Result                                              Time
   ======================================  ==================================================  ==========
   lock, design, bench, mutants, coverage  lock, design, bench (18 of 18), coverage pass;       2,893 s
                                           mutants OPEN, 25 of 30 and 17 of 20
   gatesim                                 PASS, 24 of 24, ``bist`` included                    2,029 s
   logic                                   size, equiv and rtl pass; structure and crossings    236 s
                                           failed on the first layout
   crossings, structure                    structure passes; crossings 16 of 17                 121 s
   timing                                  corners, parasitics, sdc, constrained and            889 s
                                           exceptions pass; slack, clocks, electrical fail
   layout                                  placement, antenna, grid, power (56.1 mW),           1,434 s
                                           routing, macros and ir (0.33%) pass
   drc, lvs                                lvs passes (10 of 10); drc see section 4             2,192 s
   power, ir, shift workload               power (45.8 mW) and ir (0.27%) pass                  1,320 s
   ======================================  ==================================================  ==========

2 Failures and causes
=====================

The structure check first found 18 register port bits that no register
takes. They are listed under ``[[allow]]`` with their reason. The crossing
check first found the scan outputs fed from every functional domain,
listed as a crossing of scheme ``other`` in the functional modes, and
reset synchronizer first stages feeding a lockup latch:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to g_chip[13].u_core_root.u_reset_sync.u_stage1: stage 1 of 2
        (g_chip[13].u_core_root.u_reset_sync.u_stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds g_chip[13].u_core_root.u_reset_sync.u_stage2, scan_lockup_10_0

``chains.tcl`` now keeps each synchronizer's stages together in a chain.

The first timing run timed the scan ports against the functional clocks
(setup -26.4 ns from ``scan_in[2]``), since the kit's scan flip-flops
check their scan data with no enable condition. The functional SDC now
bounds those paths (``doc/constraints.rst``). The second timing run gave
the slack below, worst at each mode and corner, in ns.

.. code-block:: text

   setup/func/slow      -2.881  scan_lockup_8_0/Q to u_link_shadow.data_out[6]/SCD, 197 endpoints
   output_setup/func/slow -0.952 g_row[1].u_packer.axis_tdata[18] to axis1_tdata[18], 149 endpoints
   hold/func/slow       -0.276  scan_lockup_3_0/Q to g_chip[0].u_fifo_reader.sram_bist_address[5]/SCD
   hold/func/fast       -0.187  the same, 12 endpoints
   output_hold/func/fast -0.119 g_chip[0].u_link_lane.link_pause to link_pause[0]
   setup/bist/slow      -5.434  u_mbist.bist_select to g_chip[1].u_fifo_reader.bist_fail
   hold/bist/slow       -0.490  g_chip[6].u_fifo_reader.bist_value_held to u_ram/A_BIST_DIN[15]
   setup/capture/slow   -5.529  u_mbist.bist_select to g_chip[8].u_fifo_reader.bist_fail
   hold/capture/fast    -0.273  g_chip[6].u_link_lane.stopped to u_mbist.u_stopped_sync.g_bit[6].u_stage1

The BIST select broadcast (33 loads, 1,413 fF, 9.0 ns of slew at slow) was
never repaired: the functional SDC holds it at 0, and repair leaves a
constant net alone. The flow now frees it for repair as it frees the scan
enables. The lockup latch hops kept no hold repair, because the flow cut
every path to a scan data pin from the functional clocks; the cut now
holds for setup only. The stream outputs miss by the east registers'
insertion (2.59 ns mean against the plan's 2.0 ns).

The clocks check found clock pin slew of 1,344 ps at typical on 57 pins,
east port registers up to 1.00 ns from the ``clk_core`` mean (0.5 ns
allowed), and the fanout check 39 tree root buffers with 32 loads. The
clock tree stage now splits every tree net of more than eight loads (39
nets and 112 buffers on the tree of R2).

The fixes of this section were made after R2 and are in the flow, but no
layout with them has been timed yet.

3 The project's own scripts
===========================

``make signoff-scripts`` on ``build/flow2a`` and ``make check-no-topmetal2``
on ``build/flow2b`` gave the results below.

.. table:: Own scripts on R2

   ========================  ==============================================  ========
   Script                    Figure                                          Verdict
   ========================  ==============================================  ========
   ``check-clock-tree``      core insertion 3.93 ns at slow (mean 2.70 ns),  FAIL
                             group skew 0.95 to 1.49 ns at slow, 0.67 to
                             1.11 ns at fast; fast ``func`` passes
   ``check-hold-buffers``    2.92% of cell area, 0.83% at SRAM inputs         PASS
   ``check-utilization``     1.5001 : 1, 52.09% at the start, 55.77% final    PASS
   ``check-pause-latency``   57.3 ns at slow against 95.5 ns                  PASS
   ``check-no-topmetal2``    61,404 shapes on flow2a, none on flow2b          FAIL, PASS
   ``check-clock-slew``      no SDC sets a clock path limit                   PASS
   ``check-four-state-sim``  no control output unknown after reset            PASS
   ``check-scan-shift-sim``  all sixteen chains shift their length            PASS
   ========================  ==============================================  ========

The SRAM clock pins lead the registers that drive them by 0.45 ns
(``B_CLK``) and 0.55 ns (``A_CLK``) on average, against the plan's 0.7 ns.

4 Runs not finished
===================

The shift workload's power and IR were run with ``-D
workload=shift_random -D power_mode=shift``. The kit's DRC deck on the GDS
of ``build/flow2b`` was still running when this record was written, and
its result is not recorded here.

