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

The RTL of this commit mends eight faults of the aligner and tag queue
of release 1.2 (`doc/design_review.rst`, section 11, rows A1 to A5, A7,
A11 and A12), each shown by a bench run at the block's ports that fails
on the RTL before its mend. The aligner keeps a chip that was ahead
while another waited-for chip was not as leading, and neither a leading
chip nor a `NEWER` status starts the count to `TIMEOUT`
(`doc/spec.rst`, section 4.3).

**Layout R22 of this RTL (flow of commit ac81625) has SIGNOFF PASS on
the sustained workload and on the shift workload, and every project
script passes.**

R22 was built by `make flow THREADS=12 FLOW_THREADS=12` from an empty
build folder (`runs/route.rst`, section 30), and `make signoff THREADS=8
FLOW_THREADS=12` ran on it in the same clone at commit bb643bf, whose
flow is that of ac81625 (`runs/signoff.rst`, section 30). Its workload
run ended with

    SIGNOFF PASS jerboa_fa-workload: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote R22's row of `runs/signoff.csv`; `make signoff-scripts` ended
with `SIGN-OFF SCRIPTS PASSED`, `make check-clock-tree` included. The
ECO stage trims the clock stage's delay cells above a shift group's
latest leaves when the group's range is over 0.52 ns (`flow/eco.tcl`),
which took group 0 of R22 from 0.626 to 0.508 ns in the ECO's reading.
The figures below are R22's.

The shift workload (`test=shift_random`) shifts random data through
every chain for 2,880 shift periods, and its power is read over the last
2,160 (`doc/spec.rst`, section 12.8). On R22 it reads 48.84 mW and a
static IR drop of 0.276% on VDD and 0.261% on VSS, against 1.6%, in its
own sign-off run, which ended with `SIGNOFF PASS
jerboa_fa-shift_random` (`runs/signoff.rst`, section 30).

The hand-off views of R22 were written by `make views`, but `make
views-check` has not run on them, and the tables of
`doc/integration.rst` are those of R16, the layout of release 1.2
(`signoff/pending`).

No ECO or metal-change script exists outside the flow. The flow's own
`eco` stage (`flow/eco.tcl`) repairs timing on the routed database of
each layout, so no script or patch is left that only an older layout
needs.

Release 1.2 is layout R16 of the RTL before the mends; its sign-off is
recorded in `runs/signoff.rst`, section 25.

Open:

- The kit's extra DRC rules have not run to their end on any layout,
  and have not run on R22. On R16 the main rules and parts 0, 1, 2, 3
  and 5 ended with no violation, and the latch-up part 4 was still
  running at 22,500 s (`doc/signoff.rst`).
- Three mutants survive the sign-off's draw (a dropped reset of
  `u_link_control.peer_seen` and of `u_link_shadow.ack`, and chip 5's
  CRC word compare stuck at 1). No test catches them; `runs/bench.rst`
  (sections 4.4 and 9.6) gives why no port of a fault-free design can
  differ under them.
- Group 3's shift skew on R22 is 0.598 ns at slow against 0.6 ns.

| Target | Limit | Measured on R22 | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R22 workload run |
| Setup, every mode, slow | 0 or more | +0.300 ns (`func`, `bist`), +1.024 ns (`capture`, `shift`) | signoff slack, R22 workload run |
| Hold, every mode, slow, typical and fast | 0 or more | +0.107 ns at fast | signoff slack, R22 workload run |
| Core insertion delay, slow | 3.0 ns or less | 2.622 ns (mean 2.151 ns) | `make check-clock-tree`, R22 |
| Skew within each shift group | 0.6 ns or less | 0.440, 0.511, 0.408 and 0.598 ns at slow; 0.234, 0.241, 0.187 and 0.247 ns at fast | `make check-clock-tree`, R22 |
| East port registers, insertion at slow | about 1.5 ns (plan) | 1.327 ns mean | `make check-clock-tree`, R22 |
| Clock pin slew, port register spread | 150 ps, 1.5625 ns (`clk_link`) and 1.2 ns (`clk_reg`) | 146.08 ps; 0.401 and 0.063 ns | signoff clocks, R22 workload run |
| Slew, capacitance and fanout | Liberty and SDC limits | met | signoff electrical, R22 workload run |
| Hold buffers | under 10% of cell area | 2.68% (2,579 cells) | `make check-hold-buffers`, R22 |
| Static IR drop, sustained workload | 1.6% at the workload's power | 0.404% on VDD, 0.314% on VSS at 58.13 mW | signoff ir, R22 workload run |
| Static IR drop, shift workload | 1.6% at the workload's power | 0.276% on VDD, 0.261% on VSS at 48.84 mW | signoff ir, R22 shift workload run |
| FIFO write to `link_pause` | 95.5 ns | 57.2 ns at slow | `make check-pause-latency`, R22 |
| Outline and starting utilization | 1.5 : 1, 52% | 3096.00 x 2063.88 um core, 51.85% (final 55.86%) | `make check-utilization`, R22 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R22 |
| Global route overflow | none | 0 | R22 flow |
| Routing and antenna violations | none | 0 and 0 | R22 flow; signoff routing and antenna, R22 workload run |
| Antenna ratio, stricter copy of the kit's deck | 200 | no item | KLayout on R22's GDS (`runs/signoff.rst`, section 30) |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules not run on R22 | signoff lvs and drc, R22 workload run |
| BIST in gate-level simulation | passes | passes, 24 of 24 runs | signoff gatesim, R22 workload run |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R22 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R22 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, R22 workload run |
| Coverage | 90% of lines and branches | 99.31% and 98.61% | signoff coverage, R22 workload run |
| Views read back against the block's port slack | within 50 ps | not run on R22; on R16 every mode and corner, largest 38 ps | `make views-check`, R16 |
| Cells at `TAG_DEPTH` 4 | about 30,000 | 29,980 (Yosys, flat) | `runs/synthesis.rst` section 4 |

`.ci/run` with an empty HOME last passed here on commit 249478a in a
fresh clone (1,766 s); it has not been run here on the RTL and bench of
this commit. Open items are listed in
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
