# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Layout R22 after routing](runs/layout_routed.png)

Layout R22, drawn by `make layout-image` from its final database. The
sixteen SRAMs are shown with their keep-outs, the cells are shaded by
density in the colour of their unit, and the straps of the grid are
dotted by layer. The signal wiring is left out.

## Status

**The RTL of this commit mends eight faults of the aligner and tag queue
of release 1.2 (`doc/design_review.rst`, section 11, rows A1 to A5, A7,
A11 and A12), each shown by a bench run at the block's ports that fails
on the RTL before its mend. A release on a full tag queue marked chips
missing that were later by less than the time-out (A1, A2), an
acquisition released a frame number that no chip sent (A3), a link reset
counted bad tags (A4), a chip whose first line 0 after a link reset
failed its CRC stayed excused for good (A5), and after an acquisition
that found two frames a `TIMEOUT` under a line time dropped the chips of
the older frame (A7, and A11 at `TAG_DEPTH` 3), or one of their lines
(A12). The RTL is not signed off on any layout. Its layout R21 was built
by `make flow FLOW_THREADS=12` to GDS with no overflow, DRC or antenna
violation, and the flow's final stage reads +0.300 ns of setup at slow
and +0.099 ns of hold at fast in `func` (`runs/route.rst`, section 29).
No `make signoff` run has been made on R21. Its layout, logic and timing
checks were run with `signoff run --only`, and every one that had ended
when these records were written passed, with setup at +0.300 ns at slow
and hold at +0.099 ns at fast (`runs/signoff.rst`, section 29). The
project's clock tree script fails on R21: group 0's shift clock skew is
0.625 ns at slow, over 0.6 ns, inside row 0's sub-tree
(`signoff/pending`). The figures in the table below are those of release 1.2,
layout R16, whose RTL is that before the mends.**

The aligner of commit eae68e9 keeps a chip that was ahead while another
waited-for chip was not as leading, and neither a leading chip nor a
`NEWER` status starts the count to `TIMEOUT` (`doc/spec.rst`, section
4.3). The limit that section 4.6 gave `TIMEOUT` for chips ahead by less
than a line is gone. On the RTL of this commit the twelve bench runs
pass at `TAG_DEPTH` 4, and at 2 and 3 on the aligner of eae68e9, in
benches built at -O0, with 2,615 pixels per 1,000 core cycles on the
workload (`runs/bench.rst`, section 18). The Murphi models of `make
model` hold the same rule and pass, and each rule set back keeps its
counterexample. One of their runs, kept as a run that must fail, times
out a chip in step behind a chip of the newer frame that sends nothing
until N reaches its frame and then leads by less than a line, which is
skew that `TIMEOUT` must exceed (row A13, `runs/model_checking.rst`,
section 7.4). The sign-off's bench, mutant and coverage checks have not
finished on this RTL.

The scan groups of this RTL hold 2,626, 2,654, 2,607 and 2,586 scan
flip-flops, within 1.4% of a quarter (`doc/spec.rst`, section 12.7).
The groups of commit 1d9e5f6 left group 3 2.04% under a quarter, which
failed the floorplan check of `make test`.

The shift workload (`test=shift_random`) shifts random data through
every chain for 2,880 shift periods, and its power is read over the last
2,160 (`doc/spec.rst`, section 12.8). On R18, the layout of commit
1d9e5f6, it read 48.67 mW and a static IR drop of 0.283% on VDD and
0.259% on VSS, against 1.6%, in `signoff run --only power,ir`
(`runs/signoff.rst`, section 27).

No ECO or metal-change script exists outside the flow. The flow's own
`eco` stage (`flow/eco.tcl`) repairs timing on the routed database of
each layout, so no script or patch is left that only an older layout
needs.

**Release 1.2 is layout R16 (flow of commit ab49602). `signoff` gives
SIGNOFF PASS on the sustained workload, in `make signoff`'s workload run
and in the release run, and on the shift workload; every project script
passes, `make check-clock-tree` included. Setup is +0.304 ns at slow and
hold +0.1077 ns at fast, against +0.298 and +0.098 ns on release 1.1
(R8).**

R16 was built by `make flow THREADS=8` in a clone of commit ab49602
whose build folder held the stages of R13 up to the route stage, so that
its ECO, final and GDS stages ran and every earlier stage was reused by
its hash; R13 itself was built from an empty build folder
(`runs/route.rst`, sections 24 to 26). The steps of `make signoff` were
then run in that clone one after the other, with the kit's extra DRC
rules beside them: the workload run ended with

    SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote R16's row of `runs/signoff.csv`, the scripts ended with
`SIGN-OFF SCRIPTS PASSED`, and the shift workload's run ended with

    SIGNOFF PASS jerboa_fa-shift_random: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, `signoff run signoff/jerboa_fa.toml --release -j 8` on
R16's flow folder from a fresh clone of commit 7b6271a, ended after
4,592 s with

    SIGNOFF PASS jerboa_fa-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

(its `record` check compares the figures with R13's row of
`runs/signoff.csv`; `runs/signoff.rst`, section 25).

The clock distribution is designed from the floorplan (`doc/spec.rst`,
sections 9.3 to 9.5): an inverter trunk from the `clk_core` pin to the
centre, half and column nodes of each channel, shift clock trees of the
same plan from the divider, regional roots for the core common and BIST
sub-trees, a leaf balance inside each sub-tree in the clock stage, and a
shift balance on the extracted parasitics in each ECO round. On R16 the
core insertion is 2.733 ns at slow against 3.0 ns, and the skew within
the shift groups is 0.406, 0.478, 0.272 and 0.450 ns at slow and 0.185
to 0.217 ns at fast against 0.6 ns (`runs/cts.rst`, section 17.7).
Release 1.1 (R8) missed both, at 3.77 ns and up to 1.60 ns.

R13, built from an empty build folder and released first as 1.2, had a
setup margin of +0.255 ns. Its three worst endpoints, the aligner's
descriptor gate copies and `release_drop[5]`, are launched from late
branches of `clk_core` and captured on early ones. The ECO stage now
reads setup on the extraction ahead of its sizing and puts delay cells
ahead of the clock pins of such endpoints, within the room of the paths
that their registers launch, the latest `clk_core` register and the
shift group's range (`runs/route.rst`, section 25). R15, released next
as 1.2, read hold at +0.0959 ns at fast, 0.002 ns under R8's, at an SRAM
data input that neither ECO round had read under its margin of 0.10 ns;
R16 is R15's flow with that margin at 0.11 ns (`runs/route.rst`,
section 26).

Open:

- The kit's extra DRC rules have not run to their end on any layout.
  On R16 the main rules and parts 0, 1, 2, 3 and 5 ended with no
  violation (part 0 after 12,108 s), and the latch-up part 4 was still
  running at 22,500 s when these records were written. On R9 (release
  1.1's layout) part 4 was still running at 20,400 s (`doc/signoff.rst`).
- The stricter copy of the kit's antenna deck reports no item on R16's
  GDS (1,581 s); it flagged six gates of R8.
- `make check-hold-buffers` left the ECO stage's `sg13g2_buf_1` hold
  cells out of its count and took in the clock tree's delay cells up to
  commit ab49602, so the figures of earlier layouts under-count: R15,
  given as 2.01%, reads 2.37% with the present script
  (`doc/signoff.rst`, section 1).

| Target | Limit | Measured on R16 (release 1.2) | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R16 release run |
| Setup, every mode, slow | 0 or more | +0.304 ns (`func`, `bist`), +1.191 ns (`capture`, `shift`) | signoff slack, R16 release run |
| Hold, every mode, slow, typical and fast | 0 or more | +0.1077 ns at fast (R8: +0.098 ns) | signoff slack, R16 release run |
| Core insertion delay, slow | 3.0 ns or less | 2.733 ns (mean 2.150 ns) | `make check-clock-tree`, R16 |
| Skew within each shift group | 0.6 ns or less | 0.406, 0.478, 0.272 and 0.450 ns at slow; 0.199, 0.217, 0.185 and 0.202 ns at fast | `make check-clock-tree`, R16 |
| East port registers, insertion at slow | about 1.5 ns (plan) | 1.332 ns mean | `make check-clock-tree`, R16 |
| Clock pin slew, port register spread | 150 ps, 1.5625 ns (`clk_link`) and 1.2 ns (`clk_reg`) | 136.2 ps; 0.598 and 0.054 ns | signoff clocks, R16 release run |
| Slew, capacitance and fanout | Liberty and SDC limits | met | signoff electrical, R16 release run |
| Hold buffers | under 10% of cell area | 2.70% (2,661 cells) | `make check-hold-buffers` of commit 7ce26a5, R16 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.44% at 60.64 mW on `test=workload` (R16); 0.283% at 48.67 mW on the shift workload, measured on R18 only | signoff ir, R16 release run; `--only power,ir` on R18 |
| FIFO write to `link_pause` | 95.5 ns | 57.3 ns at slow | `make check-pause-latency`, R16 |
| Outline and starting utilization | 1.5 : 1, 52% | 3116.16 x 2086.56 um die, 52.41% (final 56.52%) | `make check-utilization`, R16 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R16 |
| Global route overflow | none | 0 | R13 flow (R16 has R13's global route) |
| Routing and antenna violations | none | 0 and 0 | R16 flow; signoff routing and antenna, R16 release run |
| Antenna ratio, stricter copy of the kit's deck | 200 | no item | KLayout on R16's GDS (`doc/signoff.rst`) |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules on R16: main rules and parts 0, 1, 2, 3 and 5 clean, part 4 running at 22,500 s (on R9: unfinished at 20,400 s) | signoff lvs and drc, R16 release run; extra rules on R16 and R9 |
| BIST in gate-level simulation | passes | passes, `bist` and `bist_late` among the twelve tests, from four starts each | signoff gatesim, R16 release run |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R16 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R16 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 (survivors 1, the tag queue's `read_held` distance, and 12 and 15, dropped resets; 106 in control) | signoff mutants, R16 release run |
| Coverage | 90% of lines and branches | 99.29% and 98.57% | signoff coverage, R16 release run |
| Views read back against the block's port slack | within 50 ps | every mode and corner, largest 38 ps (`capture` and `shift`) | `make views-check`, R16 |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 29,980 (Yosys, flat) | `runs/synthesis.rst` section 4 |

`.ci/run` with an empty HOME passed on commit 249478a in a fresh clone
(1,766 s, beside R16's extra DRC rules); the commits after it change run
records and documents only. Open items are listed in
`signoff/pending`.
The level is flat, so flat timing across a hierarchy does not apply.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | Block specification: function, clocks, resets, modes, scan, floorplan |
| `doc/interface.rst` | Ports, registers and stream format |
| `doc/units.rst` | Hierarchy, instance names and unit interfaces |
| `doc/constraints.rst` | Clocks, port budgets and timing exceptions by mode |
| `doc/signoff.rst` | The sign-off run and the project's own scripts |
| `doc/design_review.rst` | Faults found in the plan and its changes, their fixes and covering runs |
| `doc/integration.rst` | Integration notes for the chip: views, power, clocks, port timing, resets, scan and BIST |
| `handoff/jerboa_fa.scan.json` | Scan groups and chains of the routed layout (generated) |
| `runs/` | Run records and the run table |

## Tools

The project needs the tools below on the path. `signoff` is the project's
sign-off command: only its verdict SIGNOFF PASS counts as signed off.

| Tool | Used for |
|---|---|
| `signoff` | Sign-off checks, run from `signoff/jerboa_fa.toml` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang` | Synthesis |
| OpenROAD | Floorplan to GDS inputs, and the timing scripts |
| KLayout (`klayout`, and the `klayout` module of `$PYTHON_EXE`) | GDS, layout picture, TopMetal2 script |
| Verilator | Testbench |
| Icarus Verilog (`iverilog`, `vvp`) | Four-state and scan shift simulations of the final netlist |
| rumur (Debian package, installed by `make model`) | Protocol models |
| jq, GNU make, bash, python3 | Build scripts |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | Cells, SRAM views |

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: bench, coverage and mutants in `signoff`, the flow through global placement with the chains stitched, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | Every testbench run on the RTL |
| `make bench-depths` | The bench at `TAG_DEPTH` 2, 3 and 4 |
| `make assert-cases` | The RTL assertions, each shown to fire on its bad input from `tests/cases/` |
| `make model` | The Murphi models of the aligner protocol (outside CI) |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Flow stages, each redone only when the content of its inputs changed; `make eco` repairs timing on the routed database by sizing and delay cells |
| `make estimate-error` | The global route stage's setup slack at each endpoint against the final stage's after extraction |
| `make views` | Hand-off views in `build/views` from the final database: GDS, LEF, Liberty and SDC of every mode at both corners, netlists, SPEF of three corners and the chain description |
| `make views-check`, `make views-cases` | The views read back against the netlist and the block's own port slack, and the read-back on a LEF with a pin or its antenna data removed |
| `make signoff` | The flow to GDS, the chain description, `signoff` on both workloads and the project's own scripts |
| `make signoff-drc-extra` | The kit's extra DRC rules on the layout, apart from `make signoff` |
| `make layer-rc` | Fits `flow/layer_rc.tcl` to the extraction of the routed layout in `build/flow` |
| `make layout-image`, `make clock-image` | Pictures in `build/flow/reports`: the routed layout from the final database, and the clock trunks over the floorplan from the clock tree stage or from `CLOCK_IMAGE_DB` |
| `make signoff-scripts`, `make script-cases` | The project's own scripts, and each of them on its bad input |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the
committed files. A stage's hash holds the flow's thread count
(`FLOW_THREADS`, 8 by default), so a target run with another count redoes
the flow; on a finished build, make the views with `make views -o gds`
and the pictures with `make layout-image -o final` and
`make clock-image -o cts`.
