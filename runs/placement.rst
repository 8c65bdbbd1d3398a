.. --------------------------------------------------------------------
.. placement.rst
.. Placement runs P1 to P4 and the RTL changes they caused
.. --------------------------------------------------------------------

=========================
Placement runs P1 to P4
=========================

1 Setup
=======

Each run is ``make place`` on the full design: ORFS synthesis, the floorplan
at 52% utilization with scan twins counted, the SRAM rows, pins, scan
twins, the grid, global placement, ``repair_design`` and detailed
placement. Timing was read in a separate OpenROAD session from
``build/flow/8_place.odb`` with ``constraints/jerboa_fa.func.sdc`` as
written (scan mode held at 0), slow and fast corners loaded, placement
parasitics and ideal clocks.

2 Runs
======

2.1 P1, first placement
-----------------------

The worst setup path at slow ran from the link-reset flag of the core
domain control, in the central band, to the head compare of a reader in
channel N:

.. code-block:: text

   Startpoint: u_core_control.u_flag_sync.g_bit[0].u_stage2
   Endpoint: g_chip[6].u_fifo_reader.match_frame[3]$_DFF_PN0_
      8    0.27    1.39    1.16    1.92 v fanout7195/X (sg13g2_buf_1)
      ...
                                  17.85   data arrival time
                                  -9.89   slack (VIOLATED)

The flag, the broadcast next line and the read of the link-domain tag
entries all fed the 24-bit serial compare in one cycle, across about
1.5 mm of wire through chains of ``sg13g2_buf_1``. The held-data bound of
8.680 ns from the tag entries was missed by 1.55 ns on the same compare.
Fix: each reader registers the next line, the modes and its head tag
before the compare, and the aligner's hold-off grew from three to four
cycles (commit bc880ad).

2.2 P2, compare registered
--------------------------

The worst path moved to the reader's release queue, again from the flag:
the reader flush is a broadcast from the central band to all sixteen
readers and their tag queues (-8.83 ns). The global route trial on the
placement of P1 had overflowed by 67,443 (Metal4 55,598, Metal2 10,249,
Metal5 931, Metal3 665), on the vertical layers over SRAM rows B and C
(section 3).

2.3 P3 and P4, flush per slice and setup repair
-----------------------------------------------

The flush is now registered in each slice, and ``place.tcl`` runs
``repair_timing`` after legalization. In P3 two local paths were left:
the Gray decode of the synchronized write pointer followed by the fill
compare (-1.21 ns), and the 16-bit ripple increment of the time-out
counter (-0.72 ns). The decoded pointer is now registered, and the
counter counts in two bytes (commit 1d405c7).

.. table:: Before and after

   ======================  ===========  ===========
   Figure                  P1           P4
   ======================  ===========  ===========
   WNS, slow (ns)          -9.89        -0.06
   TNS, slow (ns)          -4,933       -0.06
   Worst hold, slow (ns)   -0.67        -0.67
   Worst hold, fast (ns)   -0.27        -0.27
   Cell area (um2)         899,304      964,007
   Utilization             52.76%       52.62%
   ======================  ===========  ===========

The flow's own report of P4, which also times the shift clocks because
it leaves scan mode free, gives -0.285 ns. Those paths run between scan
groups whose clocks are 10 ns apart, and belong to the ``capture`` mode.
Hold is not repaired at placement.

3 Open after P4
===============

- The route trial on P4 overflows by 70,005, again over SRAM rows B and C:

  .. code-block:: text

     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
     Metal2          330627        139908           42.32%             1 /  6 / 11893
     Metal3          638637        335186           52.48%             7 /  1 / 551
     Metal4          817340        296828           36.32%             1 / 11 / 56446
     Metal5         1139046        406885           35.72%            11 /  1 / 1115
     Total          2925650       1178807           40.29%            20 / 19 / 70005

  Of the congested gcells in ``9_route_congestion.rpt``, 9,000 of 10,700
  lie at the heights of rows B and C, spread over the whole width. The
  signals between the channels and the central band (reader statuses,
  the row OR buses of the match frame, drop events, the broadcast next
  line, BIST and configuration, an estimated 270 per row from the unit
  ports) need vertical Metal2
  and Metal4, which only the spine, the 20 um gaps and the strips offer.
  Fewer crossing signals (the OR of the match frames and the drop events
  taken inside each channel) or wider gaps would reduce it. Moving the
  aligner, status and BIST sequencer from the central band to the east
  strip, which both channels reach without crossing a macro, would remove
  most crossings, but changes the plan and needs its review first.
- The global placer diverged with the unit regions beside the SRAMs, so
  regions are applied after global placement and cells are pulled back;
  910 cells end up outside their region.
- Clock trees, hold repair, routing and the capture-mode paths between
  groups were not run.
