# Marquee-IOS

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade, built as one flat block in IHP SG13G2 at
117.5 MHz. Host command descriptors enter on the west edge. The block looks up each command's volume and extents,
cuts it at an extent boundary, copies writes to a mirror target and sends up to four child commands east. Target
responses come back on the east edge and leave on the west edge, with the children's statuses merged into one host
response. It holds about 49,300 logic cells after synthesis, 69,400 once placed with its clock tree and repairs, and
twelve SRAM macros.

![Layout](doc/layout.png)

**The block is not signed off.** Release 1.6, the fifteenth pass, is the layout of the RTL at `a7be91e`, built from a
clean clone at `858f7bd` with the hold patch stage of `5a4b021` (`runs/fifteenth_pass.rst`). `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on its hold patch database ended SIGNOFF PASS with 29 checks, DRC 3 of 3, LVS 13 of 13 and
electrical 19 of 19 among them (setup +0.036 ns, hold +0.020 ns, port register skew 0.435 ns,
`runs/signoff_pass15_excerpt.txt`), and `signoff run --release` on the same database at `8fae885` with 30. The
project's own Metal1 checks at 1.25 times peak power and 125 C still fail, and stand in `signoff/pending`:

- `make grid-maps`: 16 VDD rail segments over 70% of the limit, worst 90.6%; VSS passes at 66.1%,
- `make rail-bound`: 5 VDD spans and 7 VSS spans over 70%, worst 112.7% and 152.8% (62.3% and 71.4% without the
  solve's end-to-end term, which is in doubt).

Write steering queues up to nine burst ends, and the completion merge takes one beside read data in every free
cycle. Once four wait in the queue, it inserts one in every cycle ahead of target frames, so `hi_` keeps one
descriptor per cycle however many writes end together, and `ti_` keeps it when a few do (four, in the fourth window
of `test=mixed_throughput`). The clock tree stage gives a copy of its driver to each tree net over the kit's fanout
limit of 8, feeds the port gate of a link whose port registers come late from a higher tree level, and turns the
inner links of the tree builder's delay chains into `sg13g2_buf_8`, at half their power. The global-route stage
keeps every delay buffer and every strong clock driver of a long net apart on the Metal1 rails. Ahead of the ECO
stage, a clock gate's root buffer that lies over 100 um from its gate moves to the gate's side. The hold patch stage
times the ECO build on its own extraction, sizes the drivers of pins near a slew or capacitance limit, repairs setup
that the ECO stage's routing lost, adds delay cells in rounds, and stops if its own extraction leaves a pin over a
limit. The picture shows the hold patch database (`make picture PICTURE_ODB=/work/clone15/build/flow/eco/hold/final.odb
BUILD=/work/clone15/build/flow`, `flow/picture.py`).

Release 1.4, the twelfth pass, holds the RTL before `552d321`: its sign-off run ended SIGNOFF PASS with 29 checks, and
`signoff run --release` with 30 (`runs/signoff_pass12_excerpt.txt`), but its own Metal1 checks failed.

Releases 1.1, 1.2, 1.4 and 1.6 passed the sign-off command but not the project's own rail checks, and releases 1.3
and 1.5 failed it, so no release has been signed off.

## Targets and results

### RTL and bench

Figures come from the RTL and bench of `a7be91e` (`QUEUE_DEPTH` 1, the RTL's default) in the fifteenth pass's
sign-off run, and from `make bench-depths` and `make bench-lockstep` at `858f7bd`, unless a row names another run.

| Target | Specification | Release 1.4 (twelfth pass) | Release 1.6 (fifteenth pass) | State of release 1.6 |
|---|---|---|---|---|
| Command rate | one host command every four cycles, the same at every queue depth from 1 to 3 | 3.99 cycles per command (`test=throughput`, split mirrored writes back to back) at QUEUE_DEPTH 1, 2 and 3. In the fourth window of `test=mixed_throughput`, with four writes ending together once every 64 data frames, 250 commands in 1,000 cycles at each depth (release 1.4's RTL: 244, 243 and 242) | bench; `make bench-depths` | met |
| Descriptor rate | one descriptor per cycle in each direction while commands arrive every four cycles, the same at every queue depth from 1 to 3 | `test=mixed_throughput`: 1.0000 at QUEUE_DEPTH 1, 2 and 3, the least of `hi_` and `ti_` over four windows of 1,000 cycles, with no stall or idle cycle on either link, and of `hi_` and `to_` over a fifth of 1,200 cycles, with no stall on `hi_`. The third window follows a burst of commands from an idle block with the write data of four writes interleaved, and in the fourth four writes of 16 blocks end in four consecutive data cycles once every 64 data frames (release 1.4's RTL: 0.9520, 0.9480 and 0.9520 on `hi_`). In the fifth, 16 writes of 16 blocks end in 16 consecutive data cycles and each read returns one data frame and a status, so `ti_` is not offered in every cycle, and it stalls in 19 to 25 cycles while burst ends are inserted (release 1.5's RTL: 1,150, 1,151 and 1,154 of 1,200 taken on `hi_`, 50, 49 and 46 stall cycles). `test=mixed_lockstep`, four writes of 64 blocks ending within four frames of each other (not a sign-off run): 1.0000 at each depth | bench; `make bench-depths`; `make bench-lockstep` | met |
| Command latency, no contention | first child within 10 cycles | at most 10 | bench, every run | met, with no cycle to spare |
| Return latency, no contention | within 8 cycles | at most 6 | bench, every run | met |
| Bench | every run passes | 16 of 16 bench items (12 runs, 20.8 s of simulation) | bench | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20, with the same survivors as on the RTL of `552d321` (`doc/verification.rst` gives why each survivor passes) | mutants | met, at the bar |
| Coverage | 90% lines and branches | 98.6% lines, 97.7% branches | coverage | met |
| Four-state reset | no control output X or Z after reset | 1,539 cycles, none | `make four-state` at `f716737` | met |
| Protocol models | pass, each mutant a counterexample | both pass, 7 of 7 mutants give a counterexample; the models hold one burst end, so write steering's queue of burst ends and the insertion under backlog are not in them | `make model` and `make -C model mutant` at `a7be91e` (the models did not change) (the classifier and the command limit are not in the models) | met |

### Layout

The release 1.4 column is the twelfth pass's hold patch database (`build/flow12s/eco2/hold`) in the sign-off run `make
signoff THREADS=12 SIGNOFF_FLAGS=--record` at `4664e5d`. The release 1.6 column is the fifteenth pass's hold patch
database (`/work/clone15/build/flow/eco/hold`) in the sign-off run `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
in that clone at `ac57018` (`build/signoff15`), unless a cell names another run.

| Target | Specification | Release 1.4 (twelfth pass) | Release 1.6 (fifteenth pass) | State of release 1.6 |
|---|---|---|---|---|
| Cells | about 31,000 planned, 62,000 locked ceiling | 48,570 cells, buffers and ties aside (the size check; 101,082 with ABC's buffers, which the flow removes before placement), 65,836 placed | 49,313 cells, buffers and ties aside (the size check; 102,732 with ABC's buffers), 69,422 placed | within the ceiling |
| Outline | fixed at 1,975.68 x 2,634.24 um (locked at most 5,204,500 um2) | same outline; 58% utilization at global route | same outline; 58% utilization | met |
| Setup, every corner, 8.51 ns | WNS at least 0 | +0.099 ns slow (`u_link_ti/read_pointer[1]` to `u_child_table_hi` A_MEN), +1.699 typical, +2.517 fast | +0.036 ns slow (`u_link_hi/read_pointer[0]` to the enable of write steering's held gate), +1.663 typical, +2.445 fast | met |
| Hold, every corner | WNS at least 0 | +0.023 ns fast, +0.074 typical, +0.141 slow, after 2 hold buffers of the ECO stage | +0.020 ns fast, +0.118 typical, +0.044 slow, after 4 delay cells of the hold patch stage | met |
| Clock pin slew, port register skew | 150 ps at typical; 3% of the period or 500 ps of the mean | 94.7 ps; 0.280 ns slow, 0.207 typical, 0.174 fast, 0 of 891 port registers over; clocks 16 of 16 | 95.4 ps; 0.435 ns slow (`ho_data[5]`), 0.350 typical, 0.279 fast, 0 of 891 port registers over; clocks 16 of 16 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | every pin within its limits (worst SRAM output `u_extent_bank_0` A_DOUT[9] 62.6 fF against 64, slow); electrical 19 of 19 | every pin within its limits (worst slew `u_parent_table_hi` A_ADDR[2] 0.543 ns against 0.5952, worst capacitance `u_parent_table_lo` A_DOUT[12] 62.8 fF against 64, slow); electrical 19 of 19 | met |
| Edges, halos, layers, taps, scan | as specified, 16 chains | placement 3 of 3 and grid 7 of 7; the project's floorplan and scan check on the hold patch database 13 of 13; shift simulation of its netlist 16 of 16 chains, and its bad case fails | placement 3 of 3 and grid 7 of 7; the project's floorplan and scan check on the hold patch database 13 of 13; shift simulation of its netlist 16 of 16 chains, and its bad case fails | met |
| Memory BIST | all twelve SRAMs, shown by netlist simulation | gate-level bench 24 of 24 | gate-level bench 24 of 24 | met |
| Power, static IR drop | reported; 1.6% at peak power | 75.87 mW on `test=workload` (power 4 of 4); 0.52% (VDD, 6.19 mV) and 0.49% (VSS, 5.93 mV) | 77.51 mW on `test=workload` (power 4 of 4); 0.53% (VDD, 6.33 mV) and 0.52% (VSS, 6.23 mV), ir 2 of 2 | met |
| Drop and electromigration at 1.25 times | drop 2%, straps and vias under 70% of DC at 125 C | drop 0.65% (VDD) and 0.62% (VSS); Metal1 rails 61.9% (VDD) and 71.2% (VSS, 4 segments over), every other layer and via at most 19.3% (`make grid-maps` on the sign-off run's ir results, `runs/grid_maps_pass12.txt`) | drop 0.66% (VDD) and 0.65% (VSS); Metal1 rails 90.6% (VDD, 16 segments over) and 66.1% (VSS), every other layer and via at most 19.4% (`make grid-maps`, `runs/grid_maps_pass15.txt`) | open: Metal1 VDD (`grid_maps_metal1`) |
| Routing, antenna, DRC, LVS | clean | 0 router markers; routing 6 of 6, antenna 0 nets, DRC 3 of 3 (862 rules, density not checked), LVS 13 of 13 | 0 router markers; routing 6 of 6, antenna 1 of 1, DRC 3 of 3, LVS 13 of 13 | met |
| Metal1 rail spans at 1.25 times (own solve) | under 70% of DC at 125 C | 4 VDD spans over, worst 77.2% on a span with no cells, whose current is all the solve's end-to-end term; 71.8% without that term; VSS worst 63.4% (`make rail-bound` on the same run, `runs/rail_bound_pass12.txt`) | 5 VDD spans over, worst 112.7%, 62.3% without the end-to-end term; 7 VSS spans, worst 152.8%, 71.4% without it (`make rail-bound`, `runs/rail_bound_pass15.txt`) | open (`rail_span_bound`) |
| Port budgets, read back from the views | every port path within its budget | `make views views-check VIEW_BUILD=build/flow12s/eco2/hold`: 27 passed; tightest target out `to_data[9]` +0.795 ns, host in `hi_data[30]` +1.337 ns, target in `to_ready` +1.370 ns (slow) | `make views views-check VIEW_BUILD=/work/clone15/build/flow/eco/hold`: 27 passed; tightest target out `to_data[2]` +0.921 ns, target in `to_ready` +1.214 ns, host in `hi_data[30]` +1.366 ns (slow) | met |

The saturation window's link load is in `runs/saturation_load.rst` (release 1.1's bench): the target links carry a
descriptor in 99.7% (out) and 93.8% (in) of its cycles, the host links in 37.4% (in) and 12.6% (out), since every
command is a mirrored write and no read data return to the host.

## RTL freeze

The RTL was frozen at commit `a601ef0`. One change followed, for the worst setup path of the third and fifth passes:
the ring bridge takes the request's opcode, address and write data into core registers as the request is taken
(`2131213`, `runs/ring_bridge.rst`), so the ring crossing ends at a register and the access logic runs on `clk`
alone. Release 1.2 repairs seven cases in which the RTL broke the interface, the requirements or Fibre Channel, each
with a bench check that fails on the earlier RTL, and meets the throughput target with one descriptor per cycle in
each direction while no command waits (`runs/tenth_pass.rst`). Release 1.3 adds the command queue and the command
limit, for the third window of `test=mixed_throughput`, which failed on the release 1.2 RTL (`runs/eleventh_pass.rst`).
Release 1.4 moves the release step's reads to port B of the parent table, for `ti_` in that window, and registers
write steering's live check, for its one failing setup path (`runs/twelfth_pass.rst`). The queue of burst ends
and the side slot in every free cycle (`fc35215`, `552d321`) are for the fourth window of `test=mixed_throughput`,
which fails on the release 1.4 RTL (`runs/thirteenth_pass.rst`), and are laid out in release 1.5
(`runs/fourteenth_pass.rst`). The insertion of burst ends while four wait in write steering's queue of eight
(`a7be91e`) is for the fifth window, which fails on the release 1.5 RTL, and is laid out in release 1.6
(`runs/fifteenth_pass.rst`). A later RTL change needs a reason from a report, a review or a failing test,
and is listed with it in `runs/`.

## Releases

Releases are named by the commit of their build, since git tags do not travel with the main branch.

| Release | Build | Sign-off | What changed from the one before |
|---|---|---|---|
| 1.6 | fifteenth pass (`runs/fifteenth_pass.rst`): clean clone, RTL of `a7be91e`, every stage at `858f7bd` (12 threads) but the hold patch stage, which ran again at `5a4b021` after a first run of it was stopped; sign-off in the clone at `ac57018` | not signed off: SIGNOFF PASS (`--record`, 29 checks) and `--release` SIGNOFF PASS (30 checks, at `8fae885` on the same database), but the own grid maps (Metal1 VDD) and rail span solve fail, both in `signoff/pending` | burst ends inserted while four wait in write steering's queue of eight; fifth window of `test=mixed_throughput`; inner delay chain links shrunk to `sg13g2_buf_8` and every delay buffer kept apart on the rails; hold patch stage sizes routed slew misses and repairs setup that the ECO stage's routing lost |
| 1.5 | fourteenth pass (`runs/fourteenth_pass.rst`): RTL of `552d321`; synthesis to stitching with the scripts of `e4277a6`, clock tree to the final database with those of `d3d4259`, clock root session and ECO stage with those of `e7bae59`, hold patch stage with those of `b6cbad0` (`build/flow14`, 8 threads), in the working tree; sign-off with the scripts of `b6cbad0` | not signed off: SIGNOFF FAIL (`--record`, 28 checks pass; electrical fails on one SRAM input's slew, now in `signoff/pending`), and the own grid maps and rail span solve fail; `--release` not run | queue of burst ends in write steering; side slot in every free cycle and an insertion bound of 7; fourth window of `test=mixed_throughput`; rounds of `test=completions` on a released parent's waiting burst end; clock tree nets over 8 loads split by copies of their driver; a late link's port gate fed from a higher tree level; far clock gate roots moved to their gates ahead of the ECO stage; hold patch in rounds with antenna repair |
| 1.4 | twelfth pass (`runs/twelfth_pass.rst`): `make final` to the tree stage with the RTL of `acd6a18`, global route on with the scripts of `e074d6a`, ECO and hold patch stages with those of `1c0255c` (`build/flow12s/eco2/hold`), in the working tree; sign-off at `4664e5d` | not signed off: SIGNOFF PASS (`--record`, 29 checks) and `--release` SIGNOFF PASS (30 checks, at `c007ecc` on the same database), but the own grid maps and rail span solve fail on Metal1, both in `signoff/pending` | release step reads on port B of the parent table; copy stage's live bits in registers; global route spreads strong clock buffers along the rails; ECO stage puts a load buffer at its pin; ring bridge crossing named by its registers |
| 1.3 | eleventh pass (`runs/eleventh_pass.rst`): `make final eco hold` in the working tree with the RTL and scripts of `d1b7116`; sign-off at `5409214` | not signed off: SIGNOFF OPEN, 26 checks pass, clocks, electrical and the descriptor rate goal open, and the own grid maps and rail span solve fail, all in `signoff/pending`; `--release` not run, since it allows nothing open | command queue and command limit for the host link after a burst; third window of `test=mixed_throughput` and `test=mixed_lockstep`; bench figure judged by its goal; global route keeps buffers in its incremental repairs; ECO stage delays a clock gate whose enable misses setup |
| 1.2 | tenth pass (`runs/tenth_pass.rst`): clean clone, every stage and the whole sign-off at `d7cb2f2` | not signed off: SIGNOFF PASS (`--record`, 29 checks) and `--release` SIGNOFF PASS (30 checks, at `c15ce0c` on the same databases), but the own grid maps and rail span solve failed | seven RTL repairs with their bench checks (BIST_START during initialization, ID return after the response has left, held write parts of a released parent, epoch at BIST, no exchange ID FFFFh, host link rate, core reset against table writes); `ti_` rate (parent entry reuse, burst ends beside read data, release queue of 8); bench runs `mixed_throughput` and `bist_reset`; ECO stage delays the clock gates of a link whose port registers come early; hold patch stage on the routed ECO database |
| 1.1 | ninth pass (`runs/ninth_pass.rst`): clean clone, every stage and the whole sign-off at `78a0863` | not signed off: SIGNOFF PASS (`--record`, 29 checks) and `--release` SIGNOFF PASS (30 checks), but the own rail span solve failed | SRAM input slew closed in the global-route stage; setup closed by taking out rebuffer chains and buffering slow clock gate enables at global route; ECO buffers the loads of an output with no larger drive; TopMetal1 straps 2.5 um at 12.5 um for each rail, with a stack for each rail end under part of a strap; floorplan check reads Metal1 pin access correctly |
| 1.1, first build (superseded) | eighth pass (`runs/eighth_pass.rst`): flow stages at `7cf3d49`, ECO stage and sign-off at `1d40825` | not signed off: SIGNOFF PASS and `--release` SIGNOFF PASS, but Metal1 rails over 70% at 125 C in the grid maps | replaced by the ninth pass, which is built at one commit and passes the grid maps |
| 1.0 | sixth pass (`runs/sixth_pass.rst`): clean clone, `make final` at `0f2f9b3`, sign-off at `5d17d4e` on `build/flow` | SIGNOFF OPEN (3 SRAM input slews at slow), `--release` not run | first release |

Release 1.6's database is the fifteenth pass's hold patch build, made in the clean clone `/work/clone15` at
`858f7bd` (`build/flow`, 12 threads, `make hold THREADS=12`), with the hold patch stage run again after the clone was
brought to `5a4b021`, which changes only `flow/eco_hold.tcl`. The ECO, clock root and hold patch stages
(`flow/eco.tcl`, `flow/clock_roots.tcl`, `flow/eco_hold.tcl`) are part of the build, and no ECO script or metal patch
of an earlier database is needed by it or kept outside it. Release 1.5's database was the fourteenth pass's hold patch
build in the working tree (`build/flow14/eco/hold`), release 1.4's the twelfth pass's (`build/flow12s/eco2/hold`),
release 1.3's the eleventh pass's hold patch build at `d1b7116`, release 1.2's the tenth pass's at `d7cb2f2`, and release
1.1's the ninth pass's ECO build at `78a0863`.

## Building

You need the tools installed on this machine: `signoff` (the project's sign-off), Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog, matplotlib from PyPI for the grid maps, and for the protocol models the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout if you want the results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, then synthesis to placement with the floorplan check, its bad cases and the early sign-off |
| `make place` | synthesis, floorplan, scan flop replacement, power grid and placement into `build/flow/` |
| `make stitch cts groute route final` | scan stitching, clock tree (with the inner links of the tree builder's delay chains shrunk to `sg13g2_buf_8`, `flow/clock_spread.tcl`, a copy of each tree driver that the tree builder leaves over 8 loads, `flow/clock_fanout.tcl`, and the port gate of a link whose port registers come over 0.35 ns late fed from a higher tree level, `flow/port_skew.tcl`), global routing (with the spread of delay buffers and strong clock buffers along the Metal1 rails, the split of slow clock leaves and the repairs), detailed routing (`route_detailed`, then the antenna rounds in `route`), fill and GDS |
| `make eco` | on the routed database, as a build of its own (`build/flow/eco`): a session first moves each clock gate's root buffer that lies over 100 um from its gate to the gate's side and routes its nets again (`flow/clock_roots.tcl`); then, on an extraction of that database, if setup, hold, slew, capacitance, clock tree fanout, clock pin slew, port register skew, router markers and antennas all pass, the database is copied unchanged; otherwise the clock gates of a link whose port registers come early are delayed together (`flow/port_skew.tcl`), slow clock leaves are split, drivers of slew and capacitance misses sized up (or their loads buffered at the pin where no larger drive exists), setup sized and hold repaired, the port gate of a link whose port registers come over 0.45 ns late fed from a higher tree level and each clock tree net over 8 loads split by copies of its driver, pins still over the antenna ratio after a round of diodes buffered, and the changed nets routed again (`ECO_SPEF_DIR` names the parasitics of an earlier extraction or sign-off run instead, which fit only where no root moved) |
| `make hold` | on the ECO build's routed database, as a build of its own (`build/flow/eco/hold`), timed on the ECO build's extraction: the drivers of pins within 3% of a slew or capacitance limit sized, setup under 0.02 ns repaired by sizing, pin swaps and buffers, then a delay cell ahead of each endpoint under 0.02 ns of hold at any corner (the kit's longest where it misses by over 0.1 ns), timed again and one more added where the bar is still missed, up to four in a row; only the nets of the new and sized cells routed again, with up to two rounds of antenna diodes; stops if its own extraction leaves a pin over a slew or capacitance limit; the database is copied unchanged when nothing is under its bar |
| `make signoff` | the whole sign-off run on the hold patch build's database, which is the database that the figures above come from (`SIGNOFF_BUILD` names another build) |
| `make views views-check` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip owner from the hold patch database (`VIEW_BUILD`), and their read-back against the port budgets |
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
