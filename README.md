# Jerboa-FA

Jerboa-FA is the continuous-readout frame assembler of a sixteen-chip
photon-counting detector module. It checks the lines that sixteen link lanes
deliver, buffers them in sixteen two-port 512 x 32 SRAM FIFOs, releases a line
of the module when every enabled chip holds it for the same frame, and sends
the two rows of chips, mirrored where needed and packed to 12, 8 or 4 bits, on
two 64-bit AXI4-Stream ports. It is one flat level, `jerboa_fa`, in IHP SG13G2
at 115.2 MHz, with staggered-clock scan in four groups and memory BIST.

![Routed layout R7, Metal2 to Metal5](runs/layout_routed.png)

## Status

**Release 1.0 is commit a714d36, layout R7. The block is not signed off.**

`make signoff` was run in a clone of the release commit from an empty
build folder, at eight threads (`runs/route.rst`, section 18). The stages
up to the global route ran at commit b44a76d and the detailed route at
213409c; their inputs are the same in content at a714d36, so the stage
hashes carried them over. The sign-off run on the sustained workload
ended with

    SIGNOFF FAIL jerboa_fa-workload (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The power and IR run on the shift workload and the project's scripts
were started by hand beside it, with the commands that `make signoff`
gives them, so as to finish within the session. `make signoff`'s own
shift workload step then stopped on that run's folder (`SIGNOFF ERROR`),
and its script step was stopped as a repeat. `signoff run --release` on
the same layout, run beside the sign-off run at four jobs, had not ended
when these results were landed and was stopped with no verdict. It had
passed lock, design, size, structure, lvs, drc, equiv, antenna,
placement, coverage, bench, crossings, power, grid, rtl and macros, and
had not reported slack, electrical, mutants, gatesim or clocks
(`runs/signoff.rst`, section 17).

Every check of the sign-off run passes except those below, which are
listed in `signoff/pending` with their attempts. The records are `runs/signoff.rst` (sections 16 and 17) and
`runs/signoff.csv`.

- Setup: one path inside chip 7 (-0.052 ns) and five stream outputs of
  row 0 (-0.262 ns). The east port branch of R7 is driven by a `mux2_2`.
  Commit 5b08101, after the release, drives it from a `buf_16`; at global
  route that read +0.225 ns on the stream outputs against +0.107 ns for
  R7, and it has not been routed.
- Slew: seven pins over the limit at slow by up to 0.066 ns, on the BIST
  select broadcast into chip 4's reader.
- Core clock insertion 4.08 ns against 3.0 ns, and skew within the shift
  groups up to 1.38 ns against 0.6 ns (`make check-clock-tree`).
- The kit's extra DRC rules (`make signoff-drc-extra`) were not run on
  R7. A run on R5 was stopped after two of its six parts had finished
  with no violation (`doc/signoff.rst`).
- The hand-off views of R7 read back within 12 ps in `func` and `bist`,
  but `make views-check` fails in `capture` and `shift` on 79 ports of
  group 0, which the scan-mode model clocks up to 0.435 ns late
  (`runs/views.rst`).

The CI run (`.ci/run` with an empty HOME) of the commit after these
records fails its floorplan check: with the RTL commits below, the
chains of group 2 come out 695 to 697 flip-flops long at the CI
placement, against the rule of one flip-flop. It passed last at commit
f7a6cd2, before the release; the release commit's own CI was not run.

Hold is met in every mode and corner on R7, after the two-round ECO
stage. After the release, commits c5300f1 and 6ce05f6 shorten the tag
queue's `head_valid` and the aligner's timer carry in the RTL; they pass
the bench, coverage and mutants (27 of 30, `runs/bench.rst`, section 12)
and are in no layout yet.

| Target | Limit | Measured on R7 | Run |
|---|---|---|---|
| Throughput of the sustained workload | 2,600 pixels per 1,000 core cycles | 2,615 | bench `test=workload`, R7 run |
| Setup, every mode, slow | 0 or more | missed: func and bist -0.052 ns (1 endpoint), stream outputs -0.262 ns (5 ports); capture and shift met | signoff slack, R7 |
| Hold, every mode, slow, typical and fast | 0 or more | met | signoff slack, R7 |
| Core insertion delay, slow | 3.0 ns or less | 4.08 ns (mean 2.74 ns) | `make check-clock-tree`, R7 |
| Skew within each shift group | 0.6 ns or less | 1.06, 1.32, 0.71 and 1.38 ns at slow; 0.77, 0.88, 0.39 and 0.55 ns at fast | `make check-clock-tree`, R7 |
| East port registers, insertion at slow | about 1.5 ns (plan) | 1.57 ns mean | `make check-clock-tree`, R7 |
| Clock pin slew, port register spread | 150 ps, 1.2 ns | met | signoff clocks, R7 |
| Slew, capacitance and fanout | Liberty and SDC limits | 7 slew pins over by up to 0.066 ns at slow; capacitance and fanout met | signoff electrical, R7 |
| Hold buffers | under 10% of cell area | 3.40% (2,585 cells) | `make check-hold-buffers`, R7 |
| Static IR drop, both workloads | 1.6% at the workload's power | 0.41% at 61.26 mW on `test=workload`, 0.33% at 50.49 mW on `test=shift_random` | signoff ir, R7 |
| FIFO write to `link_pause` | 95.5 ns | 57.1 ns at slow | `make check-pause-latency`, R7 |
| Outline and starting utilization | 1.5 : 1, 52% | 3116.16 x 2086.56 um die, 52.41% (final 56.78%) | `make check-utilization`, R7 |
| No TopMetal2 | none | none | `make check-no-topmetal2`, R7 |
| Global route overflow | none | 0 | R7 |
| Routing and antenna violations | none | 0 and 0 | R7, signoff routing and antenna |
| LVS, DRC | clean | LVS passes; DRC main rules pass; extra rules not run on R7 | signoff lvs and drc, R7 |
| BIST in gate-level simulation | passes | passes, 24 of 24 runs, the stuck-cell BIST runs among them | signoff gatesim, R7 |
| Scan chains shift their length | every chain | 16 of 16 | `make check-scan-shift-sim`, R7 |
| Control outputs known after reset | no X | none | `make check-four-state-sim`, R7 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 18 of 20 (survivors 12 and 15, dropped resets; 106 and 108 in control) | signoff mutants, R7 |
| Coverage | 90% of lines and branches | 99.29% and 98.57% | signoff coverage, R7 |
| Views read back against the block's port slack | within 50 ps | `func`, `bist`: 12 ps; `capture`, `shift`: fail on 79 ports, up to 0.435 ns | `make views-check`, R7 |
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
