# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Layout R9 after routing](runs/layout_routed.png)

Layout R9, drawn by `make layout-image` from its final database. The
sixteen SRAMs are shown with their keep-outs, the cells are shaded by
density in the colour of their unit, and the straps of the grid are
dotted by layer. The signal wiring is left out.

## Status

**Release 1.1 is layout R8, built at commit 7f0cba5. `make signoff` from a
clean clone rebuilt it as layout R9, with the same DEF and SPEF, and
`signoff` gives SIGNOFF PASS on both workloads. The project's clock tree
script fails, so the block is not closed.**

`make signoff` was run in a clone from an empty build folder, at eight
threads. The flow ran at commit cdf029f, and the sign-off part at commit
c763a3a, with the flow's stages carried over by their hashes
(`runs/route.rst`, section 20; `runs/signoff.rst`, section 21). It ended
with

    SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jerboa_fa-shift_random: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGN-OFF SCRIPTS FAILED: check-clock-tree

Both runs recorded their figures in `runs/signoff.csv`. The release run,
`signoff run signoff/jerboa_fa.toml --release -j 8`, ended on R9 (commit
6420e98, 4,984 s) as on R8 (3,959 s) with

    SIGNOFF PASS jerboa_fa-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

(its `record` check compares the figures with `runs/signoff.csv`;
`runs/signoff.rst`, sections 19 and 22).

Two targets stay open in `signoff/pending`, each with its attempts, and
`make check-clock-tree` fails on them:

- Core clock insertion 3.77 ns at slow against 3.0 ns. 1,852 of the
  5,898 pins read lie over 3.0 ns: the slices of chips 1 to 7, whose
  sub-tree multiplexers the clock trunk reaches up to 0.85 ns after the
  others, and the aligner, status and BIST registers, whose sub-trees
  take 2.0 to 2.2 ns below their multiplexers (`runs/cts.rst`,
  section 13).
- Skew within the shift groups 1.60, 1.09, 0.95 and 0.88 ns at slow
  against 0.6 ns. Group 0's latest pins are the BIST stop synchronizer's,
  1.2 ns of wire behind one BIST clock buffer.

The clock distribution is now designed from the floorplan (`doc/spec.rst`,
sections 9.3 to 9.5): an inverter trunk from the `clk_core` pin to the
centre, half and column nodes of each channel, shift clock trees of the
same plan from the divider, and regional roots for the core common and
BIST sub-trees. Layout R11, built with it from R9's placement (commit
74af7b3), reads a core insertion of 2.681 ns at slow, inside the target,
and shift skews of 0.548, 0.633, 0.612 and 0.707 ns at slow (0.263 to
0.273 ns at fast), so three groups still miss 0.6 ns. R11 misses setup
by 0.468 ns on one clock gating check, from a core shadow register in
channel S to the aligner's descriptor gate copy in channel N, with the
slew limit broken on the same wire, so it is not a release
(`runs/route.rst`, section 22; `runs/cts.rst`, sections 15 and 16). The
clock stage has since taken the review's fixes (`doc/design_review.rst`,
section 8) and passes every clock tree script run before routing (trial
C37). Routed as layout R12 (commit 2b8f66d), it meets setup (+0.260 ns,
0.038 ns less than R8) and hold (+0.101 ns) in the sign-off's timing
group, which fails only on two slew pins and one SRAM output load, with a
core insertion of 2.791 ns, but its shift skews at slow are 0.724,
0.706, 0.455 and 0.627 ns; R12 has not been given to `make signoff`
(`runs/route.rst`, section 23).

Release 1.0 (commit a714d36, layout R7) missed setup by 0.262 ns and the
slew limit on seven pins; R8 meets both. The kit's extra DRC rules
(`make signoff-drc-extra`) have not run to their end on any layout: on
R9 the main rules and five of the six extra parts finished with no
violation, part 0 after 14,726 s, and the latch-up part was still
running at 20,400 s when these records were landed (`doc/signoff.rst`).
A stricter copy of the kit's antenna deck, which counts a net as
protected only by a diode, flags six gates of R8 at ratios of 200.1 to
220.7 against 200 (`doc/signoff.rst`); the `antenna` check of `signoff`
passes. The route and ECO stages now repair antennas to that reading,
and the route stage alone left no gate over the limit on trial A1 from
R9's global route; R9 was not rebuilt.

| Target | Limit | Measured on R9 (the layout of R8) | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R9 run |
| Setup, every mode, slow | 0 or more | +0.298 ns (`func`, `bist`), +1.109 ns (`capture`), +1.310 ns (`shift`) | signoff slack, R9 |
| Hold, every mode, slow, typical and fast | 0 or more | +0.098 ns at fast | signoff slack, R9 |
| Core insertion delay, slow | 3.0 ns or less | missed: 3.77 ns (mean 2.65 ns) | `make check-clock-tree`, R9 |
| Skew within each shift group | 0.6 ns or less | missed: 1.60, 1.09, 0.95 and 0.88 ns at slow; 0.97, 0.69, 0.57 and 0.35 ns at fast | `make check-clock-tree`, R9 |
| East port registers, insertion at slow | about 1.5 ns (plan) | 1.30 ns mean | `make check-clock-tree`, R9 |
| Clock pin slew, port register spread | 150 ps, 1.2 ns | 139 ps; met | signoff clocks, R9 |
| Slew, capacitance and fanout | Liberty and SDC limits | met | signoff electrical, R9 |
| Hold buffers | under 10% of cell area | 2.78% (2,108 cells) | `make check-hold-buffers`, R9 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.41% at 61.29 mW on `test=workload`, 0.33% at 50.57 mW on `test=shift_random` | signoff ir, R9, both workloads |
| FIFO write to `link_pause` | 95.5 ns | 57.7 ns at slow | `make check-pause-latency`, R9 |
| Outline and starting utilization | 1.5 : 1, 52% | 3116.16 x 2086.56 um die, 52.41% (final 56.63%) | `make check-utilization`, R9 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R9 |
| Global route overflow | none | 0 | R9 flow |
| Routing and antenna violations | none | 0 and 0 | R9, signoff routing and antenna |
| Antenna ratio, stricter copy of the kit's deck | 200 | missed: six gates at 200.1 to 220.7; none on trial A1 (route stage only) | KLayout on R8's GDS and on A1's (`doc/signoff.rst`) |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules on R9: five of six parts clean, the latch-up part unfinished at 20,400 s | signoff lvs and drc, R9; `make signoff-drc-extra`, R9 |
| BIST in gate-level simulation | passes | passes, the stuck-cell BIST runs among them | signoff gatesim, R9 |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R9 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R9 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 on R9 (survivors 1, the tag queue's `read_held` distance, and 12 and 15, dropped resets; 106 and 108 in control); 108 is caught since by the pause trials of run `registers`, 19 of 20 in control | signoff mutants, R9; `signoff --only mutants` on commit cd892d6 (`runs/bench.rst` section 14) |
| Coverage | 90% of lines and branches | 99.29% and 98.57% | signoff coverage, R9 |
| Views read back against the block's port slack | within 50 ps | every mode and corner, largest 28 ps (`capture` and `shift` at slow) | `make views-check`, R8 |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 29,980 (Yosys, flat) | `runs/synthesis.rst` section 4 |

`.ci/run` with an empty HOME passed on commit 933c896 in a fresh clone
(30 min 45 s, beside other runs). The commits after it take out an idle
part of the clock stage, which the CI path does not reach, and change run
records. Open items are listed in `signoff/pending`.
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
