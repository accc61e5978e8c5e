# Marquee-IOS

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade, built as one flat block in IHP SG13G2 at
117.5 MHz. Host command descriptors enter on the west edge. The block looks up each command's volume and extents,
cuts it at an extent boundary, copies writes to a mirror target and sends up to four child commands east. Target
responses come back on the east edge and leave on the west edge, with the children's statuses merged into one host
response. It holds about 54,000 standard cells after synthesis and twelve SRAM macros.

![Layout](doc/layout.png)

The block is not signed off. The RTL, bench, protocol models, constraints and the flow through placement are complete
and checked in CI. The third back-end pass (`runs/third_pass.rst`) has taken the current netlist through scan
stitching, the clock tree and global routing with setup 8 ps short and hold met at both corners, and through
detailed routing to 4 router markers at one spot; its first route stage ended without a database, and the rerun
kept a routed checkpoint with the same 4 markers. No whole `signoff run` has been made yet, so timing with extracted parasitics,
power, static IR drop, DRC and LVS are still open (see `signoff/pending`). The picture shows the third pass after
detailed routing, at the rerun's checkpoint before the antenna rounds (`route_detailed.odb`, 4 router markers),
drawn by `flow/picture.py` (`runs/third_pass.rst`).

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
| Setup, slow corner, 8.51 ns | WNS at least 0 | +0.036 ns placed (ideal clocks), +0.049 ns after the clock tree, -0.008 ns after global route | third pass at `703a282` (`runs/third_pass.rst`) | open |
| Hold, slow and fast | WNS at least 0 | +0.122 / +0.083 ns after the clock tree, +0.198 / +0.061 ns after global route | third pass at `703a282` | open until extracted |
| Scan | 16 chains, full scan | 16 chains stitched within clock gate groups (15 of 647 to 648 flops, ring_clk flops on chain 15), shift simulation passes | `make stitch check-floorplan check-scan-cases scan-sim` on the third pass at `703a282` | met before routing |
| Memory BIST | all twelve SRAMs | passes on RTL and synthesized netlist (`test=bist`) | `024531b` | routed netlist not yet run |
| Static IR drop | 1.6% at the workload's power | 11 mV (0.9%) estimated by hand | `doc/specification.rst` | open, not measured |
| Electromigration | under 70% of the DC limit | at most about 10% estimated by hand | `doc/specification.rst` | open, not measured |
| Detailed route, DRC, LVS | clean | 4 router markers from the 12th iteration, 1 antenna net, database lost at the stage's end; DRC and LVS not run | third pass at `f2aab4b` | open |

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
| `make stitch cts groute route final` | scan stitching, clock tree, global and detailed routing, fill and GDS |
| `make eco` | setup and hold fixes and the router's marked nets on the routed database, as a build of its own |
| `make signoff` | the whole sign-off run on the routed database |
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
