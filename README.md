# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Routed layout, Metal2 to Metal5](runs/layout_routed.png)

## Status

The design is not signed off. `make signoff` was run from a clean clone of
commit 4333502 with an empty build folder: it rebuilt the flow to a routed
GDS with no routing or antenna violation (layout `R4`, `runs/route.rst`) in
86 minutes, and its sign-off run ended with

    SIGNOFF OPEN jerboa_fa-workload (not signed off): 25 passed; open: mutants, slack, clocks, electrical

Every failed item is on `signoff/pending`; the recorded figures are in
`runs/signoff.csv` and the checks in `runs/signoff.rst`. Its `drc` check
ran the kit's main rules; the kit's extra rules are left out of
`make signoff` and run by `make signoff-drc-extra`, which has not been run
on R4 (`doc/signoff.rst`). The figures come from the runs named, on the RTL
of commit 7ccb6c0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R4 run |
| Setup and hold, every mode, slow and fast | 0 or more | missed: func setup -1.30 ns, stream outputs -0.16 ns, hold -0.29 ns; capture and shift setup +0.14 ns | signoff slack, R4 |
| Core insertion delay, slow | 3.0 ns or less | 4.30 ns (mean 2.65 ns) | `make check-clock-tree`, R4 |
| Skew within each shift group, slow | 0.6 ns or less | 0.74, 1.74, 1.62 and 0.88 ns | `make check-clock-tree`, R4 |
| Hold buffers | under 10% of cell area | 2.09% | `make check-hold-buffers`, R4 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.40% at 57.89 mW on `test=workload`, 0.32% at 47.54 mW on `test=shift_random` | signoff ir, R4 |
| FIFO write to `link_pause` | 95.5 ns | 57.5 ns at slow | `make check-pause-latency`, R4 |
| Outline and starting utilization | 1.5 : 1, 52% | 1.5001 : 1, 52.09% (final 55.85%) | `make check-utilization`, R4 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R4 |
| Global route overflow | none | 0 | R4 |
| Routing and antenna violations | none | 0 and 0 | R4, signoff routing and antenna |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules not run on R4 | signoff lvs, drc, R4 |
| BIST in gate-level simulation | passes | passes, 24 of 24 runs | signoff gatesim, R4 |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R4 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R4 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, `runs/bench.rst` section 8 |
| Coverage | 90% of lines and branches | 99.08% and 98.15% | `runs/bench.rst` |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 28,894 (Yosys, flat) | `runs/synthesis.rst` |

Open items are listed in `signoff/pending`. The level is flat, so flat
timing across a hierarchy does not apply. The ECO stage (`make eco`) is
not in the chain to the final database (`runs/route.rst`).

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
| `make views-check`, `make views-cases` | The views read back against the netlist and the block's own port slack, and the read-back on a LEF with a pin removed |
| `make signoff` | The flow to GDS, the chain description, `signoff` on both workloads and the project's own scripts |
| `make signoff-drc-extra` | The kit's extra DRC rules on the layout, apart from `make signoff` |
| `make layer-rc` | Fits `flow/layer_rc.tcl` to the extraction of the routed layout in `build/flow` |
| `make signoff-scripts`, `make script-cases` | The project's own scripts, and each of them on its bad input |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the
committed files.
