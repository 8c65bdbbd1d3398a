# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Routed layout R5, Metal2 to Metal5](runs/layout_routed.png)

## Status

The design is not signed off. The latest `make signoff` ran in a clone of
commit 1952dcd, reusing the earlier stages of a run of the same inputs: it
built layout `R5` to a routed GDS with no routing or antenna violation
(`runs/route.rst`, section 13), and its sign-off run ended with

    SIGNOFF FAIL jerboa_fa-workload (not signed off): 25 passed; failed: clocks; open: mutants, slack, electrical

`clocks` fails only because nothing is left under its pending row, which
has since been removed: every clock check passes on R5. The open items
are on `signoff/pending`; the recorded figures are in `runs/signoff.csv`
and the checks in `runs/signoff.rst` (sections 12 to 15). The kit's extra
DRC rules are left out of `make signoff` and run by `make signoff-drc-extra`,
which has not been run on R5 (`doc/signoff.rst`).

Since R5 the ECO stage is in the chain to the final database (commit
034d61f, with driver sizing for slew and capacitance since a420c83). Run
on R5's routed database as trial E4, it brought setup to -0.191 ns and
`func` hold at fast to -0.057 ns, and mended every slew and capacitance
miss, in the sign-off's own reading; that layout was not put through the
rest of `make signoff`. The
RTL of R5 is that of commit e6d5adf; the scan groups were rebalanced after
it (commit d4fc830), and the bench and mutant figures are of commit
8a2780c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R5 run |
| Setup and hold, every mode, slow and fast | 0 or more | missed: func setup -0.297 ns (6 endpoints), func hold -0.145 ns at fast, capture and shift hold -0.394 ns, `axis0_tvalid` output hold -0.005 ns in capture and shift; stream output setup met | signoff slack, R5 |
| Same, after the ECO stage | 0 or more | missed: func setup -0.191 ns (4 endpoints), func hold -0.057 ns at fast, capture and shift hold -0.46 ns | signoff slack, trial E4 |
| Core insertion delay, slow | 3.0 ns or less | 4.27 ns (mean 2.59 ns) | `make check-clock-tree`, R5 |
| Skew within each shift group, slow | 0.6 ns or less | 1.24, 1.50, 0.81 and 1.19 ns | `make check-clock-tree`, R5 |
| Clock pin slew, port register spread | 150 ps, 1.2 ns | met | signoff clocks, R5 |
| Slew, capacitance and fanout | Liberty and SDC limits | 3 slew pins (3.59 ns) and 1 capacitance pin (545 fF) over; met after the ECO stage | signoff electrical, R5 and trial E4 |
| Hold buffers | under 10% of cell area | 2.16% | `make check-hold-buffers`, R5 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.42% at 61.48 mW on `test=workload`, 0.34% at 50.58 mW on `test=shift_random` | signoff ir, R5 |
| FIFO write to `link_pause` | 95.5 ns | 57.3 ns at slow | `make check-pause-latency`, R5 |
| Outline and starting utilization | 1.5 : 1, 52% | 3116.16 x 2086.56 um die, 52.41% (final 56.44%) | `make check-utilization`, R5 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R5 |
| Global route overflow | none | 0 | R5 |
| Routing and antenna violations | none | 0 and 0 | R5, signoff routing and antenna |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules not run on R5 | signoff lvs, drc, R5 |
| BIST in gate-level simulation | passes | passes, 24 of 24 runs | signoff gatesim, R5 |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R5 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R5 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 18 of 20 (R5's own run, with the older bench: 25 of 30) | signoff mutants, `runs/bench.rst` section 10 |
| Coverage | 90% of lines and branches | 99.29% and 98.57% | `runs/bench.rst` section 10 |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 29,980 (Yosys, flat) | `runs/synthesis.rst` section 4 |

Open items are listed in `signoff/pending`. The level is flat, so flat
timing across a hierarchy does not apply.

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
