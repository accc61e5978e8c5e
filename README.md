# Marquee-IOS

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade, built as one flat block in IHP SG13G2 at
117.5 MHz. Host command descriptors enter on the west edge. The block looks up each command's volume and extents,
cuts it at an extent boundary, copies writes to a mirror target and sends up to four child commands east. Target
responses come back on the east edge and leave on the west edge, with the children's statuses merged into one host
response. It holds about 54,000 standard cells after synthesis and twelve SRAM macros.

![Layout](doc/layout.png)

The sign-off command passes the block. Release 1.1 is the ninth pass (`runs/ninth_pass.rst`), built from a clean
clone of `78a0863` with `make signoff SIGNOFF_FLAGS=--record` and no other overrides, every stage and the whole
sign-off run at that one commit. That run reads SIGNOFF PASS, with setup at +0.109 ns at the slow corner, and
`signoff run signoff/marquee_ios.toml --release` passes on it. The project's own grid maps judge every strap, rail
segment and via at 1.25 times peak power against its DC limit scaled to 125 C, and all are under the bar of 70%
(Metal1 rails 61.9% VDD and 56.5% VSS). One check of the project's own still fails: its solve of each Metal1 rail span
from the cells' power puts 3 VDD spans and 1 VSS span over 70% (worst 120.0%). The record gives the reasons to think
that this solve overstates them, but a better one was not built, so the miss stands in `signoff/pending`
(`rail_span_bound`). The picture shows the ninth pass's ECO database, routed and filled, the one that sign-off read
(`make picture`, `flow/picture.py`).

## Targets and results

Figures come from the ninth pass's whole sign-off run (`build/signoff/marquee_ios` in the release clone, on the
ECO build at `78a0863`) unless the row names another run.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Command throughput | at most 4.0 cycles per command | 4.00 | bench `test=throughput` | met |
| Command latency, no contention | first child within 10 cycles | at most 8 | bench, every run | met |
| Return latency, no contention | within 8 cycles | at most 6 | bench, every run | met |
| Bench | every run passes | 14 of 14 bench items on RTL; 20 of 20 gate-level items on the synthesized and routed netlists from 4 starts | sign-off run | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off run | met |
| Coverage | 90% lines and branches | 98.5% lines, 96.9% branches | sign-off run | met |
| Cells | about 31,000 planned, 62,000 locked ceiling | 41,946 logic cells, 59,425 placed with tree, repair, hold, antenna and tie cells | sign-off run | within the ceiling, 35% over the plan (`runs/trial_synthesis.rst`) |
| Outline | fixed at 1,975.68 x 2,634.24 um (locked at most 5,204,500 um2) | 5,204,415 um2, 55.1% utilization | sign-off run | met |
| Edges, halos, layers, taps | as specified | 13 of 13 floorplan and scan checks on the ninth pass's ECO database | `check_floorplan.tcl` on the release clone's ECO database | met |
| Setup, every corner, 8.51 ns | WNS at least 0 | +0.109 ns slow, +1.683 typical, +2.473 fast | sign-off run | met |
| Hold, every corner | WNS at least 0 | +0.033 ns fast, +0.094 typical, +0.195 slow | sign-off run | met |
| Clock pin slew, typical corner | at most 150 ps | 76.4 ps worst | sign-off run | met |
| Port register skew | 3% of the period or 500 ps of the mean | 0.450 ns (clk, slow corner) | sign-off run | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | every pin within its limits at every corner; least SRAM input slew margin 0.04 ns at slow in the final stage's report of the ninth pass | sign-off run | met |
| Scan | 16 chains, full scan | 16 chains (15 of 651 to 652 flops on clk, 143 on ring_clk); shift simulation of the ECO database's netlist passes 16 of 16 | `make scan-sim` on the ninth pass's ECO database | met |
| Memory BIST | all twelve SRAMs | passes on RTL, synthesized and routed netlist (`test=bist`) | sign-off run | met |
| Power | at peak load | 73.62 mW at the typical corner over the saturation window (55,736 to 89,776 ns of `test=workload`) | sign-off run | reported |
| Static IR drop | 1.6% at peak power | 0.499% (5.99 mV) | sign-off run | met |
| Drop and electromigration at 1.25 times | drop 2%, straps and vias under 70% of DC at 125 C | worst drop 0.62% (VDD); Metal1 rails 61.9% (VDD) and 56.5% (VSS) of the 125 C limit in the maps, every other layer and via under 19% | `make grid-maps` on the sign-off run's results (`runs/grid_maps_pass9.txt`) | met |
| Routing, antenna, DRC, LVS | clean | 0 router markers, 0 opens and shorts, antenna clean, DRC (kit deck) 0, LVS 13 of 13 | sign-off run | met |
| Metal1 rail spans at 1.25 times (own solve) | under 70% of DC at 125 C | 3 VDD spans over, worst 120.0%; 1 VSS span, 85.1% | `make rail-bound` on the sign-off run's results (`runs/rail_bound_pass9.txt`) | open, `rail_span_bound` in `signoff/pending` |

The saturation window's link load is in `runs/saturation_load.rst`: the target links carry a descriptor in 99.7%
(out) and 93.8% (in) of its cycles, the host links in 37.4% (in) and 12.6% (out), since every command is a mirrored
write and no read data return to the host.

## RTL freeze

The RTL was frozen at commit `a601ef0`. One change followed, for the worst setup path of the third and fifth passes:
the ring bridge takes the request's opcode, address and write data into core registers as the request is taken
(`2131213`, `runs/ring_bridge.rst`), so the ring crossing ends at a register and the access logic runs on `clk`
alone. A later RTL change needs a reason from a report, a review or a failing test, and is listed with it in `runs/`.

## Releases

Releases are named by the commit of their build, since git tags do not travel with the main branch.

| Release | Build | Sign-off | What changed from the one before |
|---|---|---|---|
| 1.1 | ninth pass (`runs/ninth_pass.rst`): clean clone, every stage and the whole sign-off at `78a0863` | SIGNOFF PASS (`--record`, 29 checks); `--release` SIGNOFF PASS (30 checks, the record included); own rail span solve open in `signoff/pending` | SRAM input slew closed in the global-route stage; setup closed by taking out rebuffer chains and buffering slow clock gate enables at global route; ECO buffers the loads of an output with no larger drive; TopMetal1 straps 2.5 um at 12.5 um for each rail, with a stack for each rail end under part of a strap; floorplan check reads Metal1 pin access correctly |
| 1.1, first build (superseded) | eighth pass (`runs/eighth_pass.rst`): flow stages at `7cf3d49`, ECO stage and sign-off at `1d40825` | SIGNOFF PASS, `--release` SIGNOFF PASS; Metal1 rails over 70% at 125 C in the grid maps | replaced by the ninth pass, which is built at one commit and passes the grid maps |
| 1.0 | sixth pass (`runs/sixth_pass.rst`): clean clone, `make final` at `0f2f9b3`, sign-off at `5d17d4e` on `build/flow` | SIGNOFF OPEN (3 SRAM input slews at slow), `--release` not run | first release |

Release 1.1 is the database of the ECO build, `build/flow/eco/final.odb` and `final.gds`, which `make signoff` at
`78a0863` rebuilds. Its hand-off views (`make views views-check`) read back within every port budget at every
corner (`runs/views.rst`), and the project's own floorplan and scan check, scan shift simulation, four-state reset
run and grid maps at 1.25 times pass on it. Its own rail span solve does not (see the targets above).

## Building

You need the tools installed on this machine: `signoff` (the project's sign-off), Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog, matplotlib from PyPI for the grid maps, and for the protocol models the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout if you want the results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis to placement with the floorplan check, its bad cases and the early sign-off |
| `make place` | synthesis, floorplan, scan flop replacement, power grid and placement into `build/flow/` |
| `make stitch cts groute route final` | scan stitching, clock tree, global routing (with the split of slow clock leaves and the repairs), detailed routing (`route_detailed`, then the antenna rounds in `route`), fill and GDS |
| `make eco` | on the routed database, as a build of its own (`build/flow/eco`): if setup, hold, slew, capacitance, clock pin slew, router markers and antennas all pass on an extraction of the routed database, the database is copied unchanged; otherwise slow clock leaves are split, drivers of slew and capacitance misses sized up (or their loads buffered where no larger drive exists), setup sized and hold repaired, pins still over the antenna ratio after a round of diodes buffered, and the changed nets routed again (`ECO_SPEF_DIR` names the parasitics of an earlier extraction or sign-off run) |
| `make signoff` | the whole sign-off run on the ECO build's database, which is the database that the figures above come from (`SIGNOFF_BUILD=build/flow` signs off the final database without the ECO, as release 1.0 was judged) |
| `make views views-check` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip owner from the signed-off database (`VIEW_BUILD`), and their read-back against the port budgets |
| `make model` | the two Murphi models of the exchange protocol (outside CI) |
| `make scan-sim four-state grid-maps rail-bound` | the project's own checks: scan shift (`SCAN_NETLIST`), four-state reset, electromigration and drop maps at 1.25 times (`SIGNOFF_IR`, `GRID_ODB`), and the current of each Metal1 rail span solved from the cells' power (`SIGNOFF_IR`, `SIGNOFF_POWER`), each with a `-cases` target whose bad inputs must fail |

`.ci/run` installs what CI needs and calls `make test`.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipelines, clocks, floorplan and grid.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: what the chip and the logic around the block must do.
- `doc/design_review.rst`: the review cases and what covers them.
- `doc/verification.rst` and `doc/models.rst`: the bench and the protocol models.
- `runs/`: the table of runs and a record of each run that decided something.
