# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Placed layout](runs/layout_placed.png)

## Status

The design is not signed off. It has been taken through placement; clock
trees, routing, GDS and the full `signoff` run have not been made yet. The
figures come from commit 1d405c7 and the runs named, which are recorded in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload` |
| Setup at slow, `func`, placed, ideal clocks | within 5% of the period (-0.43 ns) at placement, 0 at sign-off | -0.06 ns | P4 |
| Setup and hold in every mode at slow and fast, routed | 0 or more | not run | |
| Core insertion delay | 3.0 ns or less | not run (no clock tree) | |
| Skew within each shift group | 0.6 ns or less | not run (no clock tree) | |
| Hold buffers | under 10% of cell area | not run | |
| Static IR drop, both workloads | 1.6% at the workload's power | not run | |
| FIFO write to `link_pause` | 95.5 ns | one link cycle (52.083 ns) by design, RTL assertion | bench, all runs |
| Utilization at the floorplan | 52% | 51.92% with scan twins | P4 |
| Global route overflow in the crossings | none | 70,005 | P4 route trial |
| Mutants caught (signoff) | 26 of 30 over all modules, 14 of 20 in control | 22 of 30, 15 of 20 | CI run, `runs/bench.rst` |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 28,894 (Yosys, flat) | `runs/synthesis.rst` |

Open items are listed in `signoff/pending`. The level is flat, so flat
timing across a hierarchy does not apply.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | Block specification: function, clocks, resets, modes, floorplan |
| `doc/interface.rst` | Ports, registers and stream format |
| `doc/units.rst` | Hierarchy, instance names and unit interfaces |
| `doc/constraints.rst` | Clocks, port budgets and timing exceptions by mode |
| `doc/design_review.rst` | Faults found in the plan, their fixes and covering runs |
| `runs/` | Run records and the run table |

## Tools

The project needs the tools below on the path. `signoff` is the project's
sign-off command: only its verdict SIGNOFF PASS counts as signed off.

| Tool | Used for |
|---|---|
| `signoff` | Sign-off checks, run from `signoff/jerboa_fa.toml` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang` | Synthesis |
| OpenROAD | Floorplan, placement and the later stages |
| Verilator | Testbench |
| rumur (Debian package, installed by `make model`) | Protocol models |
| jq, GNU make, bash | Build scripts |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | Cells, SRAM views |

## Use

| Command | What it does |
|---|---|
| `make test` | The CI run: bench and mutants in `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | Every testbench run on the RTL |
| `make bench-depths` | The bench at `TAG_DEPTH` 2, 3 and 4 |
| `make assert-cases` | The RTL assertions, each shown to fire on its bad input from `tests/cases/` |
| `make model` | The Murphi models of the aligner protocol (outside CI) |
| `make synth`, `make floorplan`, `make place` | Flow stages, each redone only when the content of its inputs changed |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the
committed files.
