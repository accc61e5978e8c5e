# Marquee-IOS

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade, built as one flat block in IHP SG13G2 at
117.5 MHz. Host command descriptors enter on the west edge. The block looks up each command's volume and extents,
cuts it at an extent boundary, copies writes to a mirror target and sends up to four child commands east. Target
responses come back on the east edge and leave on the west edge, with the children's statuses merged into one host
response. It holds about 57,000 standard cells after synthesis and twelve SRAM macros.

![Layout](doc/layout.png)

Release 1.2 repairs seven cases in which the RTL of release 1.1 broke the interface, the requirements or Fibre
Channel, and meets the throughput target, one descriptor per cycle in each direction while commands arrive every four
cycles (`runs/tenth_pass.rst`). Its RTL passes the bench, coverage, mutants, the four-state reset run and both
protocol models. Its layout is the tenth pass, built from a clean clone at `d7cb2f2`, every stage: `make final eco
hold` (flow stages to the final database, the ECO stage, which delays the clock gates of a link whose port registers
come early, and the hold patch stage), then `make signoff THREADS=12 SIGNOFF_FLAGS=--record`. The sign-off run ended
SIGNOFF PASS with 29 checks passed (setup +0.287 ns slow, hold +0.026 ns fast, port register skew 0.456 ns against
0.5, DRC 3 of 3, LVS 13 of 13; `runs/tenth_pass.rst`, `runs/signoff_pass10_hold_excerpt.txt`), and the `--release`
run on the same databases ended SIGNOFF PASS with 30 checks, the record included. Two of the project's own checks on
the same run find Metal1 supply rails over 70% of their 125 C limit at 1.25 times (`make grid-maps`: 86.8% on VSS;
`make rail-bound`: 92.2% on VDD), listed in `signoff/pending` and open. Release 1.1, the ninth pass
(`runs/ninth_pass.rst`), is the signed-off layout of the RTL before the repairs. The picture shows the release 1.2
hold patch database (`make picture PICTURE_ODB=build/flow/eco/hold/final.odb`, `flow/picture.py`).

## Targets and results

### RTL and bench

Figures come from the release 1.3 RTL at `7173b6d` (`QUEUE_DEPTH` 1, the RTL's default): `signoff run
signoff/marquee_ios.toml --only lock,design,bench,coverage,mutants`, `make bench-depths`, `make bench-lockstep` and
`make four-state`.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Command rate | one host command every four cycles, the same at every queue depth from 1 to 3 | 3.99 cycles per command (`test=throughput`, split mirrored writes back to back) at QUEUE_DEPTH 1, 2 and 3 | bench; `make bench-depths` | met |
| Descriptor rate | one descriptor per cycle in each direction while commands arrive every four cycles, the same at every queue depth from 1 to 3 | `test=mixed_throughput`, least of `hi_` and `ti_` over three windows of 1,000 cycles, the third right after a burst of commands from an idle block with the write data of four writes interleaved: 0.9970, 0.9980 and 0.9940 at QUEUE_DEPTH 1, 2 and 3. `hi_` reads 1.0000 in every window at every depth. `ti_` reads 1.0000 in the first two windows and loses 3, 2 and 6 cycles in the third. With the four writes ending together (`test=mixed_lockstep`): 0.9930, 0.9970 and 0.9960 | bench; `make bench-depths`; `make bench-lockstep` | missed on `ti_` (`signoff/pending`, `runs/eleventh_pass.rst`) |
| Command latency, no contention | first child within 10 cycles | at most 10 | bench, every run | met, with no cycle to spare |
| Return latency, no contention | within 8 cycles | at most 6 | bench, every run | met |
| Bench | every run passes | 16 of 16 bench items (12 runs) | bench | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `--only coverage,mutants` | met |
| Coverage | 90% lines and branches | 98.6% lines, 97.2% branches | `--only coverage,mutants` | met |
| Four-state reset | no control output X or Z after reset | 1,539 cycles, none | `make four-state` | met |
| Protocol models | pass, each mutant a counterexample | both pass, 7 of 7 mutants give a counterexample | `make model`, `make -C model mutant` at `9f009fe` (the classifier and the command limit are not in the models) | met |

### Layout

Release 1.1 is the ninth pass, the layout of the RTL before the repairs, built and signed off at `78a0863`
(`runs/ninth_pass.rst`). The release 1.2 column is the tenth pass's hold patch database (`build/flow/eco/hold`) in
the sign-off run `make signoff THREADS=12 SIGNOFF_FLAGS=--record` of a clean clone at `d7cb2f2`, unless a cell names
another run.

| Target | Specification | Release 1.1 (ninth pass) | Release 1.2 build (tenth pass) | State of release 1.2 |
|---|---|---|---|---|
| Cells | about 31,000 planned, 62,000 locked ceiling | 41,946 logic cells, 59,425 placed | 44,786 logic cells (57,279 with ABC's buffers) after synthesis | within the ceiling at synthesis |
| Outline | fixed at 1,975.68 x 2,634.24 um (locked at most 5,204,500 um2) | 5,204,415 um2, 55.1% utilization | same outline; 56% utilization at global route | met |
| Setup, every corner, 8.51 ns | WNS at least 0 | +0.109 ns slow, +1.683 typical, +2.473 fast | +0.287 ns slow, +1.812 typical, +2.538 fast | met |
| Hold, every corner | WNS at least 0 | +0.033 ns fast, +0.094 typical, +0.195 slow | +0.026 ns fast, +0.099 typical, +0.116 slow, after 8 delay cells of the hold patch stage | met |
| Clock pin slew, port register skew | 150 ps at typical; 3% of the period or 500 ps of the mean | 76.4 ps; 0.450 ns | 112.3 ps; 0.456 ns at the slow corner (`to_data[10]`, the late leaf of `u_link_to`), 0 of 887 port registers over; clocks 16 of 16 | met, with 0.044 ns to spare |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | every pin within its limits | every pin within its limits (electrical 19 of 19) | met |
| Edges, halos, layers, taps, scan | as specified, 16 chains | 13 of 13 floorplan and scan checks; shift simulation 16 of 16 | placement 3 of 3 and grid 7 of 7; the project's floorplan and scan check on the hold patch database 13 of 13; shift simulation of its netlist 16 of 16 chains | met |
| Memory BIST | all twelve SRAMs, shown by netlist simulation | passes on RTL, synthesized and routed netlist | passes on RTL and on the synthesized and final netlists (gate-level bench, 24 of 24) | met |
| Power, static IR drop | reported; 1.6% at peak power | 73.62 mW; 0.499% | 72.04 mW on `test=workload` (power 4 of 4); 0.48% (VDD, 5.70 mV) and 0.47% (VSS) | met |
| Drop and electromigration at 1.25 times | drop 2%, straps and vias under 70% of DC at 125 C | worst drop 0.62%; Metal1 rails 61.9% (VDD) and 56.5% (VSS), every other layer and via under 19% | drop 0.59% (VDD) and 0.58% (VSS); Metal1 rails 71.8% (VDD, 6 segments over) and 86.8% (VSS, 5 over), every other layer and via at most 18.3% (`make grid-maps` on the sign-off run's ir results) | open: Metal1 (`grid_maps_metal1`), beside large clock buffers on rows that share a rail |
| Routing, antenna, DRC, LVS | clean | 0 router markers, antenna clean, DRC 0, LVS 13 of 13 | 0 router markers; routing 6 of 6, antenna 0 nets, DRC 3 of 3 (density not checked), LVS 13 of 13 | met |
| Metal1 rail spans at 1.25 times (own solve) | under 70% of DC at 125 C | 3 VDD spans over, worst 120.0%; 1 VSS span, 85.1% (`rail_span_bound`) | 5 VDD spans over, worst 92.2%; 4 VSS spans, worst 83.2% (`make rail-bound` on the same run) | open (`rail_span_bound`) |

The saturation window's link load is in `runs/saturation_load.rst` (release 1.1's bench): the target links carry a
descriptor in 99.7% (out) and 93.8% (in) of its cycles, the host links in 37.4% (in) and 12.6% (out), since every
command is a mirrored write and no read data return to the host.

## RTL freeze

The RTL was frozen at commit `a601ef0`. One change followed, for the worst setup path of the third and fifth passes:
the ring bridge takes the request's opcode, address and write data into core registers as the request is taken
(`2131213`, `runs/ring_bridge.rst`), so the ring crossing ends at a register and the access logic runs on `clk`
alone. Release 1.2 repairs seven cases in which the RTL broke the interface, the requirements or Fibre Channel, each
with a bench check that fails on the earlier RTL, and meets the throughput target with one descriptor per cycle in
each direction (`runs/tenth_pass.rst`). A later RTL change needs a reason from a report, a review or a failing test,
and is listed with it in `runs/`.

## Releases

Releases are named by the commit of their build, since git tags do not travel with the main branch.

| Release | Build | Sign-off | What changed from the one before |
|---|---|---|---|
| 1.2 | tenth pass (`runs/tenth_pass.rst`): clean clone, every stage and the whole sign-off at `d7cb2f2` | SIGNOFF PASS (`--record`, 29 checks); `--release` SIGNOFF PASS (30 checks, the record included, at `c15ce0c` on the same databases); own grid maps and rail span solve open in `signoff/pending` | seven RTL repairs with their bench checks (BIST_START during initialization, ID return after the response has left, held write parts of a released parent, epoch at BIST, no exchange ID FFFFh, host link rate, core reset against table writes); `ti_` rate (parent entry reuse, burst ends beside read data, release queue of 8); bench runs `mixed_throughput` and `bist_reset`; ECO stage delays the clock gates of a link whose port registers come early; hold patch stage on the routed ECO database |
| 1.1 | ninth pass (`runs/ninth_pass.rst`): clean clone, every stage and the whole sign-off at `78a0863` | SIGNOFF PASS (`--record`, 29 checks); `--release` SIGNOFF PASS (30 checks, the record included); own rail span solve open in `signoff/pending` | SRAM input slew closed in the global-route stage; setup closed by taking out rebuffer chains and buffering slow clock gate enables at global route; ECO buffers the loads of an output with no larger drive; TopMetal1 straps 2.5 um at 12.5 um for each rail, with a stack for each rail end under part of a strap; floorplan check reads Metal1 pin access correctly |
| 1.1, first build (superseded) | eighth pass (`runs/eighth_pass.rst`): flow stages at `7cf3d49`, ECO stage and sign-off at `1d40825` | SIGNOFF PASS, `--release` SIGNOFF PASS; Metal1 rails over 70% at 125 C in the grid maps | replaced by the ninth pass, which is built at one commit and passes the grid maps |
| 1.0 | sixth pass (`runs/sixth_pass.rst`): clean clone, `make final` at `0f2f9b3`, sign-off at `5d17d4e` on `build/flow` | SIGNOFF OPEN (3 SRAM input slews at slow), `--release` not run | first release |

Release 1.1 is the database of the ninth pass's ECO build at `78a0863`. Release 1.2's database is the tenth pass's
hold patch build (`build/flow/eco/hold`) at `d7cb2f2`, which `make signoff` rebuilds. Its RTL differs from `d625050`'s
only in the order of one declaration in `rtl/link_out.v`, proven equivalent, and its synthesis netlist is byte for
byte that of `d625050` (`runs/tenth_pass.rst`). The ECO and hold patch stages (`flow/eco.tcl`,
`flow/eco_hold.tcl`) are part of the build. No ECO script or metal patch of an earlier database is needed by it or
kept outside it.

## Building

You need the tools installed on this machine: `signoff` (the project's sign-off), Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog, matplotlib from PyPI for the grid maps, and for the protocol models the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout if you want the results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis to placement with the floorplan check, its bad cases and the early sign-off |
| `make place` | synthesis, floorplan, scan flop replacement, power grid and placement into `build/flow/` |
| `make stitch cts groute route final` | scan stitching, clock tree, global routing (with the split of slow clock leaves and the repairs), detailed routing (`route_detailed`, then the antenna rounds in `route`), fill and GDS |
| `make eco` | on the routed database, as a build of its own (`build/flow/eco`): if setup, hold, slew, capacitance, clock pin slew, port register skew, router markers and antennas all pass on an extraction of the routed database, the database is copied unchanged; otherwise the clock gates of a link whose port registers come early are delayed together (`flow/port_skew.tcl`), slow clock leaves are split, drivers of slew and capacitance misses sized up (or their loads buffered where no larger drive exists), setup sized and hold repaired, pins still over the antenna ratio after a round of diodes buffered, and the changed nets routed again (`ECO_SPEF_DIR` names the parasitics of an earlier extraction or sign-off run) |
| `make hold` | on the ECO build's routed database, as a build of its own (`build/flow/eco/hold`): a delay cell ahead of each endpoint under 0.02 ns of hold at any corner on the ECO build's extraction, and only the nets of the new cells routed again; the database is copied unchanged when no endpoint is under |
| `make signoff` | the whole sign-off run on the hold patch build's database, which is the database that the figures above come from (`SIGNOFF_BUILD` names another build) |
| `make views views-check` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip owner from the signed-off database (`VIEW_BUILD`), and their read-back against the port budgets |
| `make model` | the two Murphi models of the exchange protocol (outside CI) |
| `make bench-depths` | the runs `throughput` and `mixed_throughput` on copies of the RTL at QUEUE_DEPTH 1, 2 and 3 (`scripts/queue_depth_bench.sh`), failing a mixed figure under 1.0 |
| `make bench-lockstep` | the run `mixed_lockstep` (outside the sign-off runs) at QUEUE_DEPTH 1, 2 and 3, failing a figure under 1.0 |
| `make scan-sim four-state grid-maps rail-bound` | the project's own checks: scan shift (`SCAN_NETLIST`), four-state reset, electromigration and drop maps at 1.25 times (`SIGNOFF_IR`, `GRID_ODB`), and the current of each Metal1 rail span solved from the cells' power (`SIGNOFF_IR`, `SIGNOFF_POWER`), each with a `-cases` target whose bad inputs must fail |

`.ci/run` installs what CI needs and calls `make test`.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipelines, clocks, floorplan and grid.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: what the chip and the logic around the block must do.
- `doc/design_review.rst`: the review cases and what covers them.
- `doc/verification.rst` and `doc/models.rst`: the bench and the protocol models.
- `runs/`: the table of runs and a record of each run that decided something.
