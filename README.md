# Marquee-IOS

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade, built as one flat block in IHP SG13G2 at
117.5 MHz. Host command descriptors enter on the west edge. The block looks up each command's volume and extents,
cuts it at an extent boundary, copies writes to a mirror target and sends up to four child commands east. Target
responses come back on the east edge and leave on the west edge, with the children's statuses merged into one host
response. It holds about 54,000 standard cells after synthesis and twelve SRAM macros.

![Layout](doc/layout.png)

The block is not signed off. The RTL, bench, protocol models, constraints and the flow through placement are complete
and checked in CI. The third back-end pass (`runs/third_pass.rst`) has taken the frozen netlist through scan stitching,
the clock tree, global and detailed routing, antenna repair, fill and GDS, and through a whole `signoff run` in both
modes at every corner: 23 checks pass, DRC and LVS with the kit's decks, routing, power, static IR drop and the gate-level
runs of the routed netlist among them. Setup at the slow corner (-1.224 ns), slew and capacitance limits, and the clock
pins' slew at the typical corner are still open (see `signoff/pending`). A fifth pass from the same clock tree
(`runs/fifth_pass.rst`), with the technology LEF's via resistance in the flow and the far register groups of slow
clock leaves buffered at global route, took the clock pins over 150 ps from 105 to 1 and the slew and capacitance
misses down by a third in a sign-off run without DRC, with setup at -1.310 ns and 6 Metal2 spacing violations;
the ECO stage on sign-off's parasitics, now limited to sizing and hold cells, is the next step. The picture shows the third pass's final
database, routed and filled, the one that sign-off read (`make picture BUILD=build/be/pass3`, `flow/picture.py`).

## Targets and results

| Target | Specification | Result | Run and commit | State |
|---|---|---|---|---|
| Command throughput | at most 4.0 cycles per command | 4.00 | bench `test=throughput`, `signoff run --only bench,gatesim` at `024531b` | met on RTL and synthesized netlist |
| Command latency, no contention | first child within 10 cycles | at most 8 | bench, every run, same run | met |
| Return latency, no contention | within 8 cycles | at most 6 | bench, every run, same run | met |
| Bench | every run passes | 10 of 10 on RTL, 10 of 10 on the synthesized netlist from 4 starts | `signoff run --only lock,design,bench,coverage,mutants` at `a601ef0`; `--only gatesim` on the third pass's netlist | met; routed netlist not yet run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` at `a601ef0` | met |
| Coverage | 90% lines and branches | 98.4% lines, 96.9% branches | `signoff run --only coverage` at `a601ef0` | met |
| Cells | about 31,000 planned, 62,000 locked ceiling | 41,792 logic cells (54,222 with ABC buffers) | `make place` and `signoff run --only size` on the third pass at `a601ef0` | within the ceiling, 35% over the plan (`runs/trial_synthesis.rst`) |
| Outline | 3:4 at 50% utilization | 1,975.68 x 2,634.24 um, 49.9% | `make test` at `1f4a116` | met |
| Edges, halos, layers, taps | as specified | 13 of 13 floorplan checks pass once stitched | `make check-floorplan` on the stitched depth-1 database, scripts at `52756bd` | met |
| Setup, slow corner, 8.51 ns | WNS at least 0 | -1.224 ns (TNS -31.95 ns, 191 endpoints) with extracted parasitics; fifth pass -1.310 ns | whole `signoff run` of the third pass at `b6c6d3b`; fifth pass's run without DRC at `a41624e` | open |
| Hold, every corner | WNS at least 0 | +0.066 ns | same run | met |
| Clock pin slew, typical corner | at most 150 ps | 386 ps, 105 of 9,860 pins over; fifth pass 150.17 ps, 1 pin over | same two runs | open |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 125 pins over slew and 107 over 300 fF at the slow corner; fifth pass 82 and 77 | same two runs | open |
| Port register skew | 3% of the period or 500 ps of the mean | 0.287 ns (clk, slow corner) | same run | met |
| Scan | 16 chains, full scan | 16 chains stitched within clock gate groups (15 of 647 to 648 flops, ring_clk flops on chain 15); shift simulation passes on the stitched and on the final routed netlist | `make scan-sim` on the third pass's `final.odb` at `477567f` | met |
| Memory BIST | all twelve SRAMs | passes on RTL, synthesized and routed netlist (`test=bist`) | same sign-off run | met |
| Power | from the workload run | 31.08 mW at the typical corner | same sign-off run | reported |
| Static IR drop | 1.6% at the workload's power | VDD 0.246%, VSS 0.272% | same sign-off run | met |
| Drop and electromigration at 1.25 times | drop 2%, straps and vias under 70% of DC | worst drop 0.34%, worst 35.7% of DC (Metal1 rail) | `make grid-maps` on that run's ir results (`runs/grid_maps_pass3.txt`) | met; the LEF's limits state no temperature, 125 C assumed (open) |
| Routing, antenna, DRC, LVS | clean | 0 opens, 0 shorts, 0 rule violations, 0 antenna nets; DRC (kit deck) and LVS pass; fifth pass: 6 Metal2 spacing violations, LVS passes, DRC not run | third pass's whole run; fifth pass's run without DRC | met in the third pass |

## RTL freeze

The RTL is frozen at commit `a601ef0`. Its last change gave the parent table's read port to write steering and
the release step by the link's valid flag and a registered wait count, for the worst path of the second pass
(`runs/third_pass.rst`). With it, the third pass came within 8 ps of setup at global route, and the paths that
remained were repaired by the flow. A later RTL change needs a reason from a report, a review or a failing test,
and is listed with it in `runs/`.

## Building

You need the tools installed on this machine: `signoff` (the project's sign-off), Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog, matplotlib from PyPI for the grid maps, and for the protocol models the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout if you want the results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis to placement with the floorplan check, its bad cases and the early sign-off |
| `make place` | synthesis, floorplan, scan flop replacement, power grid and placement into `build/flow/` |
| `make stitch cts groute route final` | scan stitching, clock tree, global routing (with the split of slow clock leaves and the repairs), detailed routing (`route_detailed`, then the antenna rounds in `route`), fill and GDS |
| `make eco` | on the routed database, as a build of its own (`build/flow/eco`): slow clock leaves split, slew, capacitance, setup and hold repaired on its own extraction (or on a sign-off run's parasitics named by `ECO_SPEF_DIR`), changed and marked nets routed again |
| `make signoff` | the whole sign-off run on the ECO build's database (`SIGNOFF_BUILD` names another) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip owner |
| `make model` | the two Murphi models of the exchange protocol (outside CI) |
| `make scan-sim four-state grid-maps` | the project's own checks: scan shift, four-state reset, electromigration and drop maps |

`.ci/run` installs what CI needs and calls `make test`.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipelines, clocks, floorplan and grid.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: what the chip and the logic around the block must do.
- `doc/design_review.rst`: the review cases and what covers them.
- `doc/verification.rst` and `doc/models.rst`: the bench and the protocol models.
- `runs/`: the table of runs and a record of each run that decided something.
