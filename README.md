# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Layout R13 after routing](runs/layout_routed.png)

Layout R13, drawn by `make layout-image` from its final database. The
sixteen SRAMs are shown with their keep-outs, the cells are shaded by
density in the colour of their unit, and the straps of the grid are
dotted by layer. The signal wiring is left out.

## Status

**Release 1.2 is layout R13, built by `make signoff` from an empty build
folder at commit 4329f59 (flow) and signed off with the scripts of commit
a0b621c. `signoff` gives SIGNOFF PASS on both workloads, every project
script passes, `make check-clock-tree` included, and the release run
gives SIGNOFF PASS. The setup margin, +0.255 ns, is 0.043 ns under that
of release 1.1 (R8, +0.298 ns).**

`make signoff THREADS=8` ran in a clone of commit b8135d0 from an empty
build folder; while its route stage ran, the clone was brought to commit
4329f59, whose changes lie in the ECO stage and the documents only, so
every stage's hash is that commit's (`runs/route.rst`, section 24). It
ended with

    SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jerboa_fa-shift_random: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGN-OFF SCRIPTS FAILED: check-clock-inputs

after 13,771 s, with exit status 2 from the scripts. The script failed on three multiplexer copies whose select nets the
global route stage's repair had buffered, which its comparison of nets
took for other selects. The script now compares each copy's select with
its original's at the first cell above each that is not a buffer, and
fails on a new bad input that moves a copy's select to a register output
(`doc/signoff.rst`). `make signoff-scripts` at commit a0b621c on the same
layout then ended with `SIGN-OFF SCRIPTS PASSED`. Both sign-off runs
recorded their figures in `runs/signoff.csv`. The release run,
`signoff run signoff/jerboa_fa.toml --release -j 8` on R13's flow folder
from a fresh clone of commit 2f8d2ef, ended after 4,611 s with

    SIGNOFF PASS jerboa_fa-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults

(its `record` check compares the figures with `runs/signoff.csv`;
`runs/signoff.rst`, section 23).

The clock distribution is designed from the floorplan (`doc/spec.rst`,
sections 9.3 to 9.5): an inverter trunk from the `clk_core` pin to the
centre, half and column nodes of each channel, shift clock trees of the
same plan from the divider, regional roots for the core common and BIST
sub-trees, a leaf balance inside each sub-tree in the clock stage, and a
shift balance on the extracted parasitics in each ECO round. On R13 the
core insertion is 2.719 ns at slow against 3.0 ns, and the skew within
the shift groups is 0.398, 0.380, 0.262 and 0.446 ns at slow and 0.148
to 0.200 ns at fast against 0.6 ns (`runs/cts.rst`, section 17). Release
1.1 (R8) missed both, at 3.77 ns and up to 1.60 ns.

Open:

- Setup at slow is +0.255 ns in `func` and `bist`, on the clock gating
  check of the aligner's descriptor gate copy in channel N, against
  +0.298 ns on R8. Hold is +0.0999 ns at fast, against +0.098 ns on R8.
  The ECO stage's delay cell ahead of such a gate did not act on R13,
  since it reads the gate after the sizing, on the resizer's own
  estimate, which put the gate at 0.30 ns or more; on the first round's
  extraction the gate read +0.098 ns.
- The kit's extra DRC rules have not run to their end on any layout. On
  R9 (release 1.1's layout) the main rules and five of the six extra
  parts finished with no violation, part 0 after 14,726 s, and the
  latch-up part was still running at 20,400 s (`doc/signoff.rst`).
  On R13 they were started beside the release run: the main rules and
  parts 1, 2, 3 and 5 ended with no violation, and parts 0 and 4 were
  still running at 3,900 s when these records were landed.
- The stricter copy of the kit's antenna deck reports no item on R13's
  GDS (1,567 s); it flagged six gates of R8.

| Target | Limit | Measured on R13 (release 1.2) | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R13 run |
| Setup, every mode, slow | 0 or more | +0.255 ns (`func`, `bist`), +1.204 ns (`capture`, `shift`) | signoff slack, R13 |
| Hold, every mode, slow, typical and fast | 0 or more | +0.0999 ns at fast | signoff slack, R13 |
| Core insertion delay, slow | 3.0 ns or less | 2.719 ns (mean 2.147 ns) | `make check-clock-tree`, R13 |
| Skew within each shift group | 0.6 ns or less | 0.398, 0.380, 0.262 and 0.446 ns at slow; 0.195, 0.148, 0.188 and 0.200 ns at fast | `make check-clock-tree`, R13 |
| East port registers, insertion at slow | about 1.5 ns (plan) | 1.332 ns mean | `make check-clock-tree`, R13 |
| Clock pin slew, port register spread | 150 ps, 1.5625 ns (`clk_link`) and 1.2 ns (`clk_reg`) | 136.4 ps; 0.594 and 0.055 ns | signoff clocks, R13 |
| Slew, capacitance and fanout | Liberty and SDC limits | met | signoff electrical, R13 |
| Hold buffers | under 10% of cell area | 2.00% (1,488 cells) | `make check-hold-buffers`, R13 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.44% at 60.60 mW on `test=workload`, 0.36% at 49.94 mW on `test=shift_random` | signoff ir, R13, both workloads |
| FIFO write to `link_pause` | 95.5 ns | 57.3 ns at slow | `make check-pause-latency`, R13 |
| Outline and starting utilization | 1.5 : 1, 52% | 3116.16 x 2086.56 um die, 52.41% (final 56.46%) | `make check-utilization`, R13 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R13 |
| Global route overflow | none | 0 | R13 flow |
| Routing and antenna violations | none | 0 and 0 | R13, signoff routing and antenna |
| Antenna ratio, stricter copy of the kit's deck | 200 | no item | KLayout on R13's GDS (`doc/signoff.rst`) |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules on R13: main rules and parts 1, 2, 3 and 5 clean, parts 0 and 4 unfinished at 3,900 s (on R9: part 0 clean, part 4 unfinished at 20,400 s) | signoff lvs and drc, R13; `make signoff-drc-extra`, R13 and R9 |
| BIST in gate-level simulation | passes | passes, the stuck-cell BIST runs among them | signoff gatesim, R13 |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R13 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R13 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 (survivors 1, the tag queue's `read_held` distance, and 12 and 15, dropped resets; 106 in control) | signoff mutants, R13 |
| Coverage | 90% of lines and branches | 99.29% and 98.57% | signoff coverage, R13 |
| Views read back against the block's port slack | within 50 ps | every mode and corner, largest 38 ps (`capture` and `shift`) | `make views-check`, R13 |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 29,980 (Yosys, flat) | `runs/synthesis.rst` section 4 |

`.ci/run` with an empty HOME passed on commit 933c896 in a fresh clone
(30 min 45 s, beside other runs). The commits after it change the clock
tree and ECO stages, the clock input script and its bad inputs, and run
records; the CI path (`make test`) ends at placement and runs none of
them, and `.ci/run` was not run again here. Open items are listed in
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
