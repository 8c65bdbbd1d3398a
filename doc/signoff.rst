.. --------------------------------------------------------------------
.. signoff.rst
.. Sign-off run and the project's own scripts
.. --------------------------------------------------------------------

=====================
Jerboa-FA sign-off
=====================

The block is signed off by the installed ``signoff`` command with
``signoff/jerboa_fa.toml``, and by the project's own scripts for the
targets that the command does not measure. ``make signoff`` builds the
design from synthesis to GDS, and then runs side by side the command on
the functional workload, the command in full on the shift workload
(``-D workload=shift_random -D power_mode=shift``, six jobs) and ``make
signoff-scripts``. Both sign-off runs record their figures
(``--record``), each in its own row of ``runs/signoff.csv``, which the
``record`` check of a later run or of the release run compares against. Up to layout R8 the shift workload's run was
limited to the power and IR checks (``--only power,ir``). The block has one level, so no flat timing across
a hierarchy is needed.

The two runs read the power over different windows. The functional
workload's run averages ``test=workload`` over its whole run. The shift
workload's run reads ``test=shift_random`` only while every chain holds
random data and shifts on, between the run's figures ``shift_start_ns``
and ``shift_end_ns`` (block specification, section 12.8).
``signoff/jerboa_fa.toml`` includes ``signoff/power_$workload.toml``, so
that the window (``from_ns`` and ``to_ns``) is set in the shift variant
alone. The power and IR figures of layouts up to R16 come from an
earlier form of the test, which shifted for 400 periods and was averaged
over its whole run, of which the shift was about a tenth.

The ``drc`` check of ``make signoff`` runs the kit's main rules. The
configuration leaves the kit's extra rules out (``decks.extra_rules =
false``), as a release of a design of over 10,000 cells does, because two
of their parts ran for over four hours on this layout; the command notes
it in every run. ``make signoff-drc-extra`` runs the extra rules with
``signoff/jerboa_fa_drc_extra.toml`` on the same layout, apart from the
sign-off run. It has not run to its end on any layout. Its results are
listed below, as each part's report stood when the runs were stopped.

.. table:: Extra DRC rules (make signoff-drc-extra), violations and time

   ==========================  ====================  ====================  ====================  ====================  ====================  ====================
   Part                        R7                    R8                    R9                    R13                   R15                   R16
   ==========================  ====================  ====================  ====================  ====================  ====================  ====================
   main rules (three parts)    0, 1,987 s in all     0, 1,815 s in all     0, 2,293 s in all     0, 1,667 s in all     0, 2,078 s in all     0, 1,892 s in all
   part 0 (194 rules)          0, 12,120 s           stopped at 5,500 s    0, 14,726 s           stopped at 9,218 s    stopped at 4,270 s    0, 12,108 s
   part 1                      0, 1,135 s            0, 924 s              0, 1,052 s            0, 903 s              0, 1,106 s            0, 1,087 s
   part 2                      0, 1,171 s            0, 991 s              0, 1,068 s            0, 884 s              0, 1,118 s            0, 1,065 s
   part 3                      0, 1,090 s            0, 966 s              0, 1,163 s            0, 848 s              0, 949 s              0, 967 s
   part 4 (LU.c, LU.c1)        stopped at 17,300 s   stopped at 5,500 s    running at 20,400 s   stopped at 9,218 s    stopped at 4,270 s    running at 22,500 s
   part 5                      0, 619 s              0, 553 s              0, 633 s              0, 500 s              0, 577 s              0, 585 s
   ==========================  ====================  ====================  ====================  ====================  ====================  ====================

The R13 and R15 columns are the runs of the session that built R14 and
R15. The run on R13 was started first in that session, as the layout of
the release then, with four jobs. It was stopped after 9,218 s of parts 0
and 4 once R15 had been routed, and the run on R15 was started in its
place. That run was stopped after 4,270 s of parts 0 and 4, to give the
memory to R15's release run, since part 0 had taken 12,120 and
14,726 s on R7 and R9 and could not end before the records were landed.
Each part's time is the KLayout run's own, and the stopped parts are
timed from their start. An earlier run on R13, in the session that built
it, had ended the main rules and parts 1, 2, 3 and 5 with no violation
as well, and was stopped after 3,900 s of parts 0 and 4.

The R16 column is the run of the session that built R16, started first
in that session on R16's GDS, with three jobs so that it could run
beside one sign-off run at a time (``signoff run
signoff/jerboa_fa_drc_extra.toml -j 3 --only drc``, the command of
``make signoff-drc-extra`` with three jobs in place of four). Parts 0 and
4 started together at once, and the other parts one after the other
beside them. Part 0 ended with no violation after 12,108 s, its first
end since R9, and the main rules and parts 1, 2, 3 and 5 ended with none
too. The latch-up part 4 was still running at 22,500 s, when these
records were written, longer than on any layout before, and the run
gives no verdict without it.

The runs on R7 and R8 took four jobs. The run on R9 was started first in
its session with nine jobs, one for each part, and the command still ran
four parts at a time, the two longest among the first four, each on one
thread as the command starts them. R9's layout is R8's.

No part reported a violation. The latch-up rules of part 4 did not end
on any of the six layouts before the runs were landed or stopped, and
the run gives no verdict without them. On R5 the
run was stopped after parts 1 and 2 had finished with no violation.

The kit's antenna deck takes any diffusion on a net as a protection
diode, also a driver that only a higher metal joins, so a gate can pass
it while its net charges unprotected during the lower metal steps. A
stricter copy of the deck, in which a net counts as protected only by a
diode of over 0.16 um2 and is otherwise judged by the ratios without a
diode, was run once on the GDS of R8 with KLayout (1,532 s, one thread).
The copy is made from the kit's ``antenna.drc`` by three substitutions
and is not committed:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=final.gds -rd topcell=jerboa_fa -rd report=antenna.lyrdb

It flags six gates whose cumulative metal ratio (rule Ant.b) lies over
the limit of 200. The signoff ``antenna`` check and OpenROAD's
``check_antennas`` pass on the same layout.

.. table:: Gates over the antenna ratio in the stricter deck, R8

   ================================================  ==========================================  =======
   Gate                                              Net                                         Ratio
   ================================================  ==========================================  =======
   Address input of chip 12's SRAM, 52 um above      ``A_ADDR[7]``                               220.7
   its pins
   ``hold12244`` (``dlygate4sd3_1``)                 ``g_chip[2].u_fifo_reader.bist_fail``       203.5
   ``hold12103`` (``dlygate4sd3_1``)                 ``g_chip[4].u_fifo_reader.release_drop``    203.3
   ``u_mbist.u_stopped_sync.g_bit[15].u_stage1``     an input of the register                    202.1
   ``g_chip[2].u_fifo_reader.bist_compare_held``     an input of the register                    200.8
   ``fanout5910`` (``buf_1``)                        ``net5899``                                 200.1
   ================================================  ==========================================  =======

The SRAM gate was traced in the GDS of R9, whose DEF equals R8's. It
hangs on the pin ``A_ADDR[7]`` (net ``write_address[7]``), through the
SRAM's own Metal2, and outside on 126 um of Metal3 that reaches the
driving register only through Metal4.

The route and ECO stages repair antennas to the stricter reading.
OpenROAD's ``check_antennas`` already judges each layer by the diffusion
that joins the gate at or below that layer. On R9 it read
``hold12244``, ``hold12103`` and ``fanout5910`` at 199.4 to 199.7, short
of the deck by the Metal1 inside the cells, which adds 0.7 to 3.9 to the
ratio of the five cell gates. It counts no metal inside an
SRAM, although the pin ``A_ADDR[7]`` carries 16.4 um2 of the SRAM's own
Metal2 over a gate of 0.2 um2. The antenna rounds therefore use a limit
of 170 on the cumulative metal ratio, 15% under the kit's 200, and give
the SRAMs a run-time copy of their LEF in which the gate area of each
input is reduced by its own metal (``ANTENNAPARTIALMETALAREA``) divided
by 170. A gate that passes this reading stays under 200 in the stricter
deck while the Metal1 of its cells adds less than 30 to the ratio. The
kit's limit and LEF are restored before each database is written, so
the sign-off's ``antenna`` check and the later stages see the kit's
values.

Trial A1 ran the route stage with this rule on R9's global route
database at four threads, then the final stage and the GDS stream of
``flow/flow.mk`` (``runs/route.rst``, section 21). The ECO stage was not
run, so the layout has the route stage's diodes and no hold repair. The
results are compared with R9 below.

.. table:: Antennas of the route stage, R9 against trial A1

   ===============================================  ================  ================
   Figure                                           R9                A1
   ===============================================  ================  ================
   reading of the antenna rounds                    kit, 200          strict, 170
   violations found in rounds 1, 2 and 3            25, 3, 0          124, 13, 1
   diodes added by the route stage                  36                207
   routing DRC violations                           0                 0
   ``check_antennas``, kit's reading                0                 0
   gates over 200 in the stricter deck              6, on R8's GDS    0
   ===============================================  ================  ================

The stricter deck ran on the GDS of A1 with KLayout in 1,935 s on one
thread and reported no item in any of its rules (Ant.a to Ant.i). The
six gates of the table do not appear. On R9's route stage database the
same reading at 170 flags four of them, while ``hold12244`` and
``fanout5910`` lay under 170 there and reached their ratios only after
the ECO stage had routed their nets again. The ECO stage's antenna
rounds under this reading were not run on A1. R9 itself was not rebuilt,
so the six gates stay a listed miss of release 1.1.

Layout R13 (``runs/route.rst``, section 24) went through the route stage
and both ECO rounds with the antenna rounds at 170 in the stricter
reading: the route stage found 136, 13 and 4 violations in its three
rounds and ended with none. The first ECO round found 11, 1 and 1 and
ended with one gate over 170, which the second round found among 3 and
mended; its database ended with none in either reading. The stricter deck ran on R13's GDS with
KLayout in 1,567 s on one thread and reported no item in any of its
rules (Ant.a to Ant.i), against 56 items on six gates of R8.

Layout R15 (``runs/route.rst``, section 25) has R13's route stage. Its
first ECO round found 10, 1 and 1 violations under 170 and ended with
one, and the second found 4 and ended with none. The stricter deck ran
on R15's GDS in 1,598 s on one thread and reported no item.

Layout R16 (``runs/route.rst``, section 26) has R13's route stage too.
Its first ECO round found 14, 1 and 1 violations under 170 and ended
with one, and the second found 5 and ended with none. The stricter deck
ran on R16's GDS in 1,581 s on one thread, beside R16's release run and
extra DRC rules, and reported no item.

1 Sign-off scripts
==================

Every script prints one ``FAIL`` line for each miss and ends with a
``PASSED`` or ``FAILED`` line. A script that cannot read an input or stops
without a verdict fails. The timing scripts read the routed database with
the Liberty and SPEF of one corner and the SDC of one mode in each
session, with propagated clocks. Arrivals are late arrivals with the
derate of the SDC, measured from the source edge of the clock.

The scripts and their limits are listed below.

.. table:: Sign-off scripts

   ========================  ============================================  ===========================
   Make target               Limit                                         Runs
   ========================  ============================================  ===========================
   ``check-clock-tree``      core insertion 3.0 ns, group skew 0.6 ns      both corners, every mode
   ``check-clock-inputs``    even inverter count to every multiplexer,     final database
                             each copy on its original's select
   ``check-hold-buffers``    hold buffers under 10% of cell area           final database
   ``check-utilization``     aspect 1.5 within one site, 52% within 1      final database, synthesis
   ``check-pause-latency``   95.483 ns                                     both corners, ``func``
   ``check-no-topmetal2``    no TopMetal2, TM2.bR                          GDS
   ``check-four-state-sim``  no unknown control output after reset         final netlist
   ``check-scan-shift-sim``  every chain shifts its described length       final netlist, chains
   ========================  ============================================  ===========================

``check-clock-inputs`` counts the inverters from each multiplexer input
to its clock port or shift driver, as the clock stage does at its end,
and compares the select of each copy (``_north``, ``_south``, ``_port``)
with its original's at the first cell above each that is not a buffer.
The clock stage's own check compares the select nets themselves; on
layout R13 the global route stage's repair put a buffer on the core
common select between the original and its north copy, and on the row
selects between the originals and their port copies, which that net
comparison read as three other selects. Its bad inputs are a trunk
inverter taken out and the north copy's select moved to a register
output, and both fail on R13's final database (commit 4b2fb86).

``check-hold-buffers`` counts as hold buffers the cells that
``repair_timing -hold`` names ``hold<N>``, the ECO stage's hold cells
(``<stage>_hold_<N>``, buffers and delay cells alike) and any other delay
cell that is not the clock tree's (``clk*``, and the ECO stage's
``<stage>_shift_<N>`` and ``<stage>_skew_<N>``). Up to commit ab49602 it
counted ``hold<N>`` and delay cells alone, which left out the ECO stage's
``sg13g2_buf_1`` hold cells and took in the clock tree's delay cells: R15
read 2.01% (1,492 cells) so, and reads 2.37% (2,178 cells) with the
script of commit 7ce26a5. Its second bad input adds ``sg13g2_buf_1``
cells named as the ECO stage names them; the earlier script passed it,
and the present one fails on it with R16's final database.

No script judges clock slew. No constraint file sets a clock transition
limit, so the clock slew script that stood here had nothing to judge and
passed in every run, and it has been taken out. The sign-off's
``clocks`` check holds the slew at every clock pin (139.2 ps at most on
layouts R8 and R9, against its limit of 150 ps).

1.1 Clock tree
--------------

The core insertion delay is the latest ``clk_core`` arrival at any
flip-flop or SRAM clock pin in the ``func`` and ``bist`` modes. The skew
of group g is the spread of ``clk_shift<g>`` arrivals at the scan
flip-flops of the group in the ``capture`` and ``shift`` modes. The scan
enable and reset stages of the test clock logic lie outside every
sub-tree and are printed but not judged. The mean insertion of the east
port registers and the lead of each SRAM clock pin over the registers that
drive its inputs are printed against the plan (about 1.5 ns at slow, and
about 0.7 ns).

The clock inputs script follows each sub-tree multiplexer's clock inputs
up to the ``clk_core`` pin or the shift clock driver and fails on an odd
number of inverters, since the trunk to the channels is built of
inverters. It also fails on a copy of a multiplexer whose select is not
its original's. The clock stage runs the same check before it writes its
database.

1.2 Hold buffers
----------------

Hold buffers are the cells named ``hold<N>`` by hold repair and every
delay cell. Their area is compared with that of the logic cells, without
fill, decap and antenna cells. The share that drives SRAM inputs is
printed.

1.3 Utilization
---------------

The core must be 1.5 times as wide as high within one site. The cells and
macros of the synthesized netlist must fill 52% of it within one point,
counted as the floorplan counts them. Synthesis buffers are left out,
flip-flops count at the area of their scan twins and a tie cell counts
once for each of its loads. The utilization of the final database is
printed.

1.4 Pause latency
-----------------

For each lane the register stages from the write pointer of the lane to
``link_pause`` are found in the netlist through data inputs. The latency
is the sum of the clock periods of those stages and the latest arrival at
the port, clock insertion included. The write pointer steps on the edge
that loads the SRAM write enable, so a step marks a write. The script
bounds the time in which a write can reach the port. That the fill compare
raises pause for the write is covered by the assertion of the link lane
and by the testbench.

1.5 TopMetal2
-------------

TopMetal2 belongs to the chip, so the GDS must hold no shape on it (layer
134, read from the layer properties of the kit). Where shapes exist, rule
TM2.bR (5 um between lines where one is wider than 5 um and they run side
by side for more than 50 um) is measured with KLayout and every violation
is reported.

1.6 Clock path slew
-------------------

Where an SDC limits the slew of clock paths, the slew at every pin of the
clock tree (buffers, gates, multiplexers and clock pins) is read at each
corner and mode and compared with the limit. No SDC of the project sets
such a limit, so the script reports that nothing is judged.

1.7 Four-state simulation
-------------------------

Icarus simulates the final netlist with the cell and SRAM models of the
kit. All three resets are applied at their minimum lengths with every
clock running, and then each reset alone, each followed by its settle
time. From the end of the first resets the control outputs
(``link_pause``, ``axis*_tvalid``, ``axis*_tlast``, ``axis*_tuser``,
``reg_ack`` and ``scan_phase``) are sampled on both edges of the core
clock and must never be X or Z. The cell models have no delay, so a copy
made at build time gives every flip-flop and latch output 100 ps, which
keeps data from overtaking a clock behind its buffer tree.

1.8 Scan shift simulation
-------------------------

The chain description ``handoff/jerboa_fa.scan.json`` gives the length and
the inverting elements of each chain. In scan mode, after the scan-mode
reset, a random pattern is shifted into all sixteen chains, each group on
its own clock phase, which is found from ``scan_phase``. A chain passes
when its scan output repeats its scan input after exactly the described
number of shifts and after no other number.

1.9 Bad inputs
--------------

``make script-cases`` runs each script on a bad input from ``tests/cases``
and passes only when every one of them fails with its expected ``FAIL``
line. The cases are listed below.

.. table:: Bad inputs

   ======================================  ===================  =================================================
   Case                                    Script               Fault
   ======================================  ===================  =================================================
   ``clock_tree_late_core.sdc``            clock tree           3.5 ns of source latency on ``clk_core``
   ``clock_tree_slow_subtree.sdc``         clock tree           5 ns on one root multiplexer of group 0
   ``clock_inputs_bypassed_inverter.tcl``  clock inputs         the first north trunk inverter taken out
   ``clock_inputs_other_select.tcl``       clock inputs         the core common north copy's select on a register
   ``hold_buffers_added.tcl``              hold buffers         delay cells of 12% of the cell area added
   ``hold_buffers_added.tcl``, ECO names   hold buffers         ``sg13g2_buf_1`` cells named ``eco_hold_<N>``,
                                                                12% of the cell area
   ``utilization_short_core.tcl``          utilization          a tenth of the core height removed
   ``pause_latency_slow_link.sdc``         pause latency        link clock of 100 ns
   ``topmetal2_close_lines.py``            TopMetal2            two 6 um lines 3 um apart over 60 um
   ``four_state_floating_link_reset.sed``  four-state           ``rst_link_n`` left floating in the netlist
   ``scan_chain_long.jq``                  scan shift           one flip-flop too many described in chain 5
   ======================================  ===================  =================================================

The GDS of the TopMetal2 case is written at test time by its generator.
