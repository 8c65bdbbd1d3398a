.. --------------------------------------------------------------------
.. paths_r4.rst
.. Long paths and heavy nets of layout R4
.. --------------------------------------------------------------------

==============================
Long paths and nets of R4
==============================

1 Source
========

The figures below come from layout R4, built by ``make signoff`` from
commit 4333502 (``runs/signoff.rst``). Slack is the sign-off's ``func``
setup reading at the slow corner (1.08 V, 125 C) with the extracted
parasitics, one row for each pair of source and sink registers, at the
worst bit. Distance is the Manhattan distance between the centres of the
source and sink cells in the routed database, or for a net between its
driver and its farthest sink. Loads are the sign-off's own figures.

A path is listed when its source and sink lie on opposite sides of an SRAM
row or more than a channel length apart, or when it is one of the slow
paths that the SRAM field stretches. The SRAM columns end at x = 2,909 um,
and the channels run about 2.8 mm from the west edge to the east strip
(channel N from y = 1,335 to 1,841 um, channel S from 379 to 885 um).
Every reader sits in its channel, but much of the logic that the plan puts
in the east strip was placed at the east ends of the channels. The merge
lane of row 0 lies in channel N, that of row 1 in channel S, and some
aligner registers in channel N (``release_take[5]`` at x = 2,070 um).

2 Paths
=======

The setup paths that run between the channels and the east strip, or that
the spread of one reader stretches, are the following.

.. table:: Long setup paths of R4, func, slow corner

   ====================================================  =====  =========  ========  ==============================
   Source to sink                                        Slack  Endpoints  Distance  Worst load on the path
                                                         (ns)              (um)
   ====================================================  =====  =========  ========  ==============================
   Row 1 merge lane chip select to ``beat_data``         -1.30  27         819       213 fF on ``sg13g2_nor2_1``
   Chip 15 ``head_copy`` to ``match_frame``              -1.14  16         943 [1]   272 fF on the flip-flop output
   Row 0 merge lane chip select to ``beat_data``         -1.01  26         430       not read
   Chip 15 ``head_copy`` to ``match_counter``            -1.00  1          943 [1]   272 fF on the flip-flop output
   Chip 4 ``status`` to aligner ``release_take``         -0.83  10         435       1,318 um to its farthest sink
   Chip 8 ``read_data`` to row 1 ``beat_data``           -0.79  2          2,279     not read
   Chip 15 ``head_copy`` to ``drop_pending``             -0.67  1          943 [1]   272 fF on the flip-flop output
   Chip 15 ``head_copy`` to ``status``                   -0.49  2          943 [1]   272 fF on the flip-flop output
   Chip 7 ``head_copy`` to ``match_frame``               -0.39  15         133       not read
   Chip 4 ``status`` to aligner ``release_drop``         -0.07  12         435       1,318 um to its farthest sink
   Chip 0 ``read_data`` to row 0 ``beat_data``           -0.02  4          2,645     not read
   Chip 6 tag queue ``read_pointer`` to ``match_frame``  +0.02  12         106       not read
   Chip 4 ``status`` to aligner ``expired``              +0.03  1          435       1,318 um to its farthest sink
   ====================================================  =====  =========  ========  ==============================

[1] The distance from ``head_copy[22]`` to the farthest cell of its
compare. Its sink register is only 27 um away, but the compare between
them is spread over the channel.

The worst path of R4 shows the cause of the first row. The chip select of
the row 1 lane fans out through a chain of ``sg13g2_buf_1`` buffers to the
eight-way multiplexer, and the multiplexer's last gates drive wires of 0.5
to 1.1 mm.

.. code-block:: text

     3  100.3503  0.6369  0.7883   2.8405 ^ g_row[1].u_merge_lane.data_stage[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4  154.6786  0.9722  0.9724   3.8130 ^ fanout7697/X (sg13g2_buf_1)
     1  140.1776  1.7952  1.4656   7.5202 ^ _44100_/Y (sg13g2_a21oi_1)
     1  212.7018  2.6852  2.0567  10.7190 ^ _44109_/Y (sg13g2_nor2_1)
                                           -1.2978   slack (VIOLATED)

Paths that stay in the east strip (the packers' ``read_pointer`` to
``axis_tdata``, -0.24 ns, and the stream ports, -0.16 ns) and the core
reset synchronizer to the status counter gates (-0.09 ns) are not caused
by the SRAM field and are not listed.

3 Heavy nets
============

The named nets below drive more than about 300 fF at the slow corner.
Five further nets over the limit are driven by unnamed gates and buffers,
and were not traced to the RTL. Three of the named nets cross an SRAM row.
The ``match_frame[13]`` bits of chips 2 and 4 run from channel N over rows
B and C to OR gates that were placed in channel S (x = 1,836 and 1,314 um),
and the register block's ``snapshot_ack`` synchronizer in the south strip
reaches over row D into channel S.

.. table:: Nets over 300 fF in R4, slow corner

   ==============================================  ========  ============  ==========================================
   Driver                                          Load      Farthest      Net
                                                   (fF)      sink (um)
   ==============================================  ========  ============  ==========================================
   Chip 2 ``match_frame[13]``                      650.4     1,285         Row OR bus, over rows B and C
   Chip 4 ``match_frame[13]``                      478.5     1,010         Row OR bus, over rows B and C
   Register block ``snapshot_ack`` synchronizer    449.6     517           Register block, over row D
   Chip 8 ``read_data[24]``                        360.4     1,179         Read data to the row 1 multiplexer
   Chip 9 ``drop_stale``                           356.0     1,252         Stale pulse to the status counters
   Chip 8 ``read_data[31]`` and ``[25]``           325.3     not read      Read data to the row 1 multiplexer
   Chip 9 ``read_data``, six bits                  317.6     not read      Read data to the row 1 multiplexer
   Aligner ``release_frame[5]``                    317.5     1,173         Release descriptor to both merge lanes
   Chip 5 ``match_frame[13]``                      316.8     889           Row OR bus to the aligner
   Chip 15 ``match_frame[0]``                      310.5     1,017         Row OR bus to the aligner
   Chip 15 ``head_copy[20]``                       302.9     985           Head compare of chip 15
   ==============================================  ========  ============  ==========================================

4 Changes that follow
=====================

Each path or net above is treated in the RTL as the table below gives.

.. table:: RTL changes for the listed paths

   ==============================================  =================================================================
   Path or net                                     Change
   ==============================================  =================================================================
   Merge lane chip select to ``beat_data``         The select is removed. Each reader clears its ``read_data`` one
                                                   cycle after a read, and the lane ORs the eight readers of its row.
   Reader ``read_data`` to ``beat_data``           The same OR, with no select gate between the wire and the
                                                   register.
   ``head_copy`` to ``match_frame``, ``status``    The key compare is registered in the reader before the status
   and the drops                                   and the row bus bits.
   Reader ``status`` to the aligner                The statuses and the row buses are registered at the aligner's
   ``match_frame`` row buses                       inputs. The aligner's hold-off grows from four to six cycles.
   ==============================================  =================================================================

The drop pulses, the release descriptor and the register block's
synchronizer are left as they are. Their paths have slack, and their
loads are left to the flow's repair. The RTL cannot keep the row OR gates
in their own channel. The register at the aligner gives the crossing a
whole cycle, but the placement of those gates stays with the flow.
