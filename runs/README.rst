Runs
====

Each row is one run of the flow. Rows from the clock tree on start from the placed design. Setup is at the slow corner, hold at the corner
named, both in ns. Area is the design area that OpenROAD reports (cells and macros). Runs marked
*unstitched* started from the placed database before the scan chains were stitched. The records beside this
file give the cause and the fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (TNS)
     - Hold WNS slow / fast
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial netlist, QUEUE_DEPTH 2, one tie cell a load
     - placement
     - +0.048 (0)
     - -0.711 / -0.290 (ideal clocks)
     -
     -
     - 2,652,561
     - :doc:`trial_synthesis`
   * - QUEUE_DEPTH 1, shared tie cells (commit 1f4a116, ``make test``)
     - placement
     - +0.062 (0)
     - -0.715 / -0.291 (ideal clocks)
     -
     -
     - 2,501,569
     - :doc:`trial_synthesis`
   * - SRAM clocks on the leaves, unstitched
     - clock tree
     - -0.141 (-0.321)
     - +0.169 / -0.203
     -
     -
     - 2,880,778
     - :doc:`cts_sram_clock`
   * - SRAM clocks 0.7 ns early, unstitched
     - clock tree
     - +0.092 (0)
     - +0.113 / +0.082
     -
     -
     - 2,859,992
     - :doc:`cts_sram_clock`
   * - SRAM clocks 1.0 ns early, unstitched
     - clock tree
     - +0.088 (0)
     - +0.203 / +0.080
     -
     -
     - 2,859,011
     - :doc:`cts_sram_clock`
   * - first pass, stitched
     - clock tree
     - -0.307 (-0.578)
     - +0.080 / +0.072
     -
     -
     - 2,905,565
     - :doc:`first_pass`
   * - first pass, adjustments 0.65, 0.5, 0.15
     - global route, stopped
     -
     -
     - 3,989 gcells after 5 iterations
     -
     -
     - :doc:`groute_layer_adjustment`
   * - first pass, adjustments 0.3, 0.3, 0.05
     - global route
     -
     -
     - 0
     -
     -
     - :doc:`groute_layer_adjustment`
   * - first pass, detailed route
     - detailed route, stopped
     -
     -
     - 0
     - 67 router markers (10th iteration)
     -
     - :doc:`first_pass`
   * - second pass (depth-1 netlist), clock tree
     - clock tree
     - +0.047 (0)
     - +0.059 / +0.015
     -
     -
     - 2,763,679
     - :doc:`first_pass`
   * - second pass, global route
     - global route
     - -0.745 (-30.7)
     - -0.327 / -0.168
     - 0
     -
     - 2,777,708
     - :doc:`first_pass`
   * - second pass, detailed route
     - detailed route, ended unfinished
     -
     -
     - 0
     - 6 router markers (19th iteration)
     -
     - :doc:`first_pass`
   * - third pass (write steering port, chains within gate groups), clock tree
     - clock tree
     - +0.049 (0)
     - +0.122 / +0.083
     -
     -
     - 2,733,222
     - :doc:`third_pass`
   * - third pass, global route with two repair rounds
     - global route
     - -0.008 (-0.008)
     - +0.198 / +0.061
     - 0
     -
     - 2,748,191
     - :doc:`third_pass`
   * - third pass, detailed route, rerun stopped after the 12th iteration
     - detailed route (checkpoint before the antenna rounds)
     -
     -
     - 0
     - 4 router markers
     -
     - :doc:`third_pass`
   * - third pass, antenna rounds from the checkpoint, fill (flow's own extraction)
     - GDS
     - -0.601 (-5.276)
     - +0.014 / +0.039
     - 0
     - 1 router marker, 0 antenna nets
     - 2,749,111
     - :doc:`third_pass`
   * - third pass, whole sign-off run (extracted, 20 ohm vias, 1.12 times capacitance at the slow corner)
     - sign-off, 23 checks pass
     - -1.224 (-31.95)
     - +0.066 (every corner)
     - 0
     - clean (DRC and LVS pass)
     -
     - :doc:`third_pass`
   * - fourth pass (density 0.50, clock tree without its rule), stopped
     - global route
     - +0.021 (0)
     - +0.183 / -0.045
     - 0
     -
     -
     - :doc:`third_pass`
   * - third pass, ECO on sign-off's parasitics (``6b1241d``), stopped in its antenna rounds
     - detailed route (ECO)
     - +0.047 after sizing (estimate)
     - +0.100 after 110 hold cells (estimate)
     -
     - 42 router markers
     -
     - :doc:`fifth_pass`
   * - fifth pass (from the third pass's tree; LEF via resistance, leaf split, 15% repair margins), global route
     - global route
     - -0.056 (-0.062)
     - +0.185 / +0.042
     - 0
     -
     - 2,755,557
     - :doc:`fifth_pass`
   * - fifth pass, detailed route, antenna rounds, fill (flow's own extraction)
     - GDS
     - -0.672 (-8.070)
     - +0.235 / +0.046
     - 0
     - 25 router markers, 0 antenna nets
     - 2,756,602
     - :doc:`fifth_pass`
   * - fifth pass, sign-off without DRC, bench, coverage, mutants (``a41624e``)
     - sign-off, 20 checks pass
     - -1.310 (-41.15)
     - +0.070 (every corner)
     - 0
     - 6 Metal2 spacing (sign-off's check); LVS passes
     -
     - :doc:`fifth_pass`
   * - sixth pass, first try (kit Liberty, split at 0.14 ns in the tree stage), stopped
     - global route
     - -1.092 before repair
     -
     -
     -
     -
     - :doc:`sixth_pass`
   * - sixth pass, 20% channel blockage in placement, stopped
     - placement
     - -5.507 (-1,760.8)
     - -0.699 / -0.289 (ideal clocks)
     -
     -
     -
     - :doc:`sixth_pass`
   * - sixth pass (release build from a clean clone, ``0f2f9b3``), global route
     - global route
     - -0.186 (-0.215)
     - +0.279 / +0.076
     - 0
     -
     - 2,760,754
     - :doc:`sixth_pass`
   * - sixth pass, detailed route, antenna rounds, fill (flow's extraction, equal to sign-off's)
     - GDS
     - +0.049 (0)
     - +0.173 / +0.021
     - 0
     - 0 router markers
     - 2,761,413
     - :doc:`sixth_pass`
   * - sixth pass, ECO with ``repair_design`` (``c30c0a0``), not used
     - GDS (ECO)
     - -2.377 (-119.7)
     - +0.198 / +0.032
     -
     - 0 router markers
     -
     - :doc:`sixth_pass`
   * - sixth pass, ECO sizing drivers, resized cells held (``87a0b32``), stopped
     - detailed route (ECO)
     -
     -
     -
     - 1 to 2 Metal2 spacing markers
     -
     - :doc:`sixth_pass`
   * - sixth pass, ECO sizing drivers, resized cells moved (``5d17d4e``), not used
     - GDS (ECO)
     - +0.049 (0)
     - +0.170 / +0.020
     -
     - 0 router markers; 2 SRAM inputs over slew
     -
     - :doc:`sixth_pass`
   * - sixth pass, whole sign-off with ``--record`` (``5d17d4e``), release 1.0
     - sign-off, SIGNOFF OPEN, 28 checks pass
     - +0.049 (0)
     - +0.173 / +0.021
     - 0
     - DRC 0, LVS 13 of 13, 0 router markers; 3 SRAM inputs over slew
     - 2,761,413
     - :doc:`sixth_pass`
   * - seventh pass (clean clone, ``19e42be``; TopMetal1 at 25 um, SRAM input sizing), global route
     - global route
     - -0.390 (diode ends excluded)
     - +0.212 / +0.059
     - 0
     -
     - 2,761,340
     - :doc:`seventh_pass`
   * - seventh pass, detailed route, antenna rounds, fill (final stage at ``a23fc67``)
     - GDS
     - -0.080 (-0.160)
     - +0.219 / -0.005
     - 0
     - 0 router markers; 1 net over the antenna ratio
     - 2,761,857
     - :doc:`seventh_pass`
   * - seventh pass, ECO with a buffer for the antenna pin (``2c1cf95``)
     - GDS (ECO)
     - -0.054
     - +0.219 / +0.009
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`seventh_pass`
   * - seventh pass, ECO with the buffer move after sizing (``fc9b7a5``)
     - GDS (ECO)
     - -0.053 (-0.100)
     - +0.219 / +0.009
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`seventh_pass`
   * - seventh pass, whole sign-off with ``--record`` (``fc9b7a5``, ECO build)
     - sign-off, SIGNOFF FAIL, 27 checks pass
     - -0.053 (-0.101)
     - +0.219 / +0.009
     - 0
     - DRC 0, LVS 13 of 13, 0 router markers; slew met; stale electrical pending row
     - 2,761,950
     - :doc:`seventh_pass`
   * - eighth pass, trial A: rebuffer chain taken out inside the incremental global route (seventh pass's tree)
     - global route, stopped after the repair
     - -26,796 (merged net read 4,860.8 pF)
     -
     -
     -
     - 2,761,260
     - :doc:`eighth_pass`
   * - eighth pass, trial B: chain taken out, every net routed again, repair without buffering moves
     - global route
     - -0.238 (-0.238)
     - +0.257 / +0.100
     - 0
     -
     - 2,763,218
     - :doc:`eighth_pass`
   * - eighth pass, trial C: ``set_max_transition`` on the clock gate enable pins
     - global route, stopped at its first repair (STA-0100)
     -
     -
     -
     -
     -
     - :doc:`eighth_pass`
   * - eighth pass, trial D: clock gate enables over 0.3 ns buffered, on trial B's database
     - global route
     - +0.015 (0)
     - +0.257 / +0.100
     -
     -
     -
     - :doc:`eighth_pass`
   * - eighth pass (clean clone, ``7cf3d49``), global route
     - global route
     - +0.004 (0)
     - +0.248 / +0.098
     - 0
     -
     - 2,763,338
     - :doc:`eighth_pass`
   * - eighth pass, detailed route, antenna rounds, fill
     - GDS
     - +0.140 (0)
     - +0.228 / +0.037
     - 0
     - 0 router markers; 1 net over the antenna ratio
     -
     - :doc:`eighth_pass`
   * - eighth pass, whole sign-off of the ECO build at ``7cf3d49``, stopped in DRC
     - sign-off, electrical and stale slack row failing, LVS 13 of 13
     - +0.140
     - +0.228 / +0.037
     - 0
     - 0 router markers; 1 pin over its capacitance limit (631.7 fF against 600)
     -
     - :doc:`eighth_pass`
   * - eighth pass, ECO with the load buffer (``1d40825``)
     - GDS (ECO)
     - +0.140 (0)
     - +0.228 / +0.037
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`eighth_pass`
   * - eighth pass, whole sign-off with ``--record`` (``1d40825``, ECO build), first build of release 1.1, superseded by the ninth pass
     - sign-off, SIGNOFF PASS, 29 checks pass
     - +0.140 (0)
     - +0.229 / +0.039
     - 0
     - DRC 0, LVS 13 of 13, 0 router markers
     - 2,764,363
     - :doc:`eighth_pass`
   * - ninth pass (clean clone, ``78a0863``, TopMetal1 at 12.5 um for each rail), clock tree
     - clock tree
     - -0.519 (-0.612)
     - +0.072 / +0.072
     -
     -
     - 2,746,097
     - :doc:`ninth_pass`
   * - ninth pass, global route
     - global route
     - +0.025 (0)
     - +0.273 / +0.078
     - 0
     -
     - 2,762,576
     - :doc:`ninth_pass`
   * - ninth pass, detailed route, antenna rounds, fill
     - GDS
     - +0.109 (0)
     - +0.195 / +0.033
     - 0
     - 0 router markers; 0 nets over the antenna ratio after 2 rounds
     - 2,763,425
     - :doc:`ninth_pass`
   * - ninth pass, ECO stage (nothing to fix, database copied unchanged)
     - GDS (ECO)
     - +0.109 (0)
     - +0.195 / +0.033
     -
     - 0 router markers, 0 antenna nets
     - 2,763,425
     - :doc:`ninth_pass`
   * - ninth pass, whole sign-off with ``--record`` (``78a0863``, ECO build), release 1.1; then ``--release``
     - sign-off, SIGNOFF PASS, 29 checks pass; ``--release`` 30 checks pass
     - +0.109 (0)
     - +0.195 / +0.033
     - 0
     - DRC 0, LVS 13 of 13, 0 router markers
     - 2,763,425
     - :doc:`ninth_pass`
   * - tenth pass (clean clone, ``d625050``, repaired RTL), placement
     - placement
     - -0.324 (-0.324)
     - -0.705 / -0.291 (ideal clocks)
     -
     -
     - 2,555,616
     - :doc:`tenth_pass`
   * - tenth pass, clock tree
     - clock tree
     - -0.686 (-0.851)
     - +0.119 / +0.086
     -
     -
     - 2,786,843
     - :doc:`tenth_pass`
   * - tenth pass, global route
     - global route
     - -0.154 (-0.187)
     - +0.214 / -0.064
     - 0
     -
     - 2,806,375
     - :doc:`tenth_pass`
   * - tenth pass, detailed route, 3 antenna rounds, fill
     - GDS
     - +0.288 (0)
     - +0.053 / +0.005
     - 0
     - 0 router markers after 3 antenna rounds
     - 2,807,175
     - :doc:`tenth_pass`
   * - tenth pass, ECO stage (leaf split, 16 hold buffers, 1 antenna pin buffered)
     - GDS (ECO)
     - +0.288 (0)
     - +0.127 / +0.031
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`tenth_pass`
   * - tenth pass, sign-off run of the final database before the ECO stage (``d625050``, ``build/flow``), stopped with DRC not ended
     - sign-off, 24 checks pass, antenna and clocks fail
     - +0.288 (0)
     - +0.053 / +0.005
     - 0
     - 0 router markers; LVS 13 of 13; DRC not ended
     - 2,807,175
     - :doc:`tenth_pass`
   * - tenth pass, ECO stage with the port skew step (``3f6664f``, 3 port skew buffers, leaf split, 4 hold cells)
     - GDS (ECO)
     - +0.287 (0)
     - +0.116 / -0.003
     -
     - 0 router markers, 0 antenna nets; sign-off run of it: 26 checks pass, DRC 3 of 3, hold fails by 0.0033 ns
     -
     - :doc:`tenth_pass`
   * - tenth pass, ECO stage with a hold margin of 0.06 ns (``83a5e53``, 15 hold cells), kept aside
     - GDS (ECO)
     - -0.383 (-0.383)
     - +0.176 / +0.025
     -
     - 0 router markers, 0 antenna nets
     -
     - :doc:`tenth_pass`
   * - tenth pass, hold patch on the first (``1818d8a``, 8 delay cells)
     - GDS (hold patch)
     - +0.287 (0)
     - +0.116 / +0.026
     -
     - 0 router markers, 0 antenna nets; floorplan and scan check 13 of 13, scan shift 16 of 16
     -
     - :doc:`tenth_pass`
   * - tenth pass rebuilt, every stage from a clean clone at ``d7cb2f2`` (8 threads), hold patch database
     - sign-off, SIGNOFF PASS, 29 checks pass
     - +0.287 (0)
     - +0.116 / +0.026
     - 0
     - DRC 3 of 3, LVS 13 of 13, 0 router markers; own grid maps and rail span solve fail on Metal1
     -
     - :doc:`tenth_pass`
   * - eleventh pass, global route with buffer removal in the incremental repairs (``7173b6d``)
     - global route, stopped by GRT-0228 in the second repair
     - -2.739 (-173.9) before that repair
     -
     - 0
     -
     -
     - :doc:`eleventh_pass`
   * - eleventh pass, ECO stage without the clock gate delay (``7173b6d``), kept aside
     - GDS (ECO)
     - -0.771 (-0.771)
     -
     -
     - 0 router markers
     -
     - :doc:`eleventh_pass`
   * - eleventh pass, flow at ``d1b7116`` (8 threads), hold patch database
     - sign-off, 26 checks pass, clocks and electrical fail, descriptor rate goal open
     - +0.006 (0)
     - +0.129 / +0.020
     - 0
     - DRC 3 of 3, LVS 13 of 13, 0 router markers; own grid maps and rail span solve fail on Metal1
     - 2,866,290 (global route)
     - :doc:`eleventh_pass`
   * - twelfth pass, tree database without the clock buffer spread (``acd6a18``)
     - global route, stopped when ``flow/groute.tcl`` was edited during the run
     - -4.896 (-382.6) before the repairs
     - +0.089 / -0.089
     -
     -
     -
     - :doc:`twelfth_pass`
   * - twelfth pass, first ECO database (scripts of ``e074d6a``)
     - sign-off, stopped after IR drop; crossings failed (net names), 2 SRAM outputs over 64 fF
     - +0.101 (0)
     - +0.141 / +0.023
     - 0
     - 0 router markers
     -
     - :doc:`twelfth_pass`
   * - twelfth pass, RTL of ``acd6a18``, global route on at ``e074d6a``, ECO at ``1c0255c`` (8 threads), hold patch database
     - sign-off, SIGNOFF PASS, 29 checks pass; ``--release`` 30 pass
     - +0.099 (0)
     - +0.141 / +0.023
     - 0
     - DRC 3 of 3, LVS 13 of 13, 0 router markers; own grid maps and rail span solve fail on Metal1
     - 2,885,655 (global route)
     - :doc:`twelfth_pass`
   * - thirteenth pass, RTL of ``552d321``, scripts of ``3931887`` (8 threads), final database
     - final; the ECO stage stopped at its placement check (DPL-0033), not run again
     - +0.091 (0)
     - +0.207 / -0.011
     - 0
     - 0 router markers after 3 antenna rounds
     - 2,927,185 (global route)
     - :doc:`thirteenth_pass`
   * - fourteenth pass, RTL of ``552d321``, tree to final at ``d3d4259`` (8 threads), final database
     - final; ``ho_`` port registers +0.969 to +1.412 ns (slow), the port gate's root 563 um away
     - +0.096 (0)
     - -0.188 / -0.040
     - 0
     - 0 router markers after 2 antenna rounds
     - 2,933,510 (global route)
     - :doc:`fourteenth_pass`
   * - fourteenth pass, clock root session and ECO at ``e7bae59``, hold patch at ``b6cbad0`` (8 threads), hold patch database
     - sign-off, SIGNOFF FAIL, 28 checks pass; electrical fails on one SRAM input's slew (0.648 ns against 0.5952, slow); own grid maps and rail span solve fail on Metal1
     - +0.027 (0)
     - +0.226 / +0.018
     - 0
     - DRC 3 of 3, LVS 13 of 13, 0 router markers
     - 2,933,510 (global route)
     - :doc:`fourteenth_pass`
   * - fifteenth pass, clean clone, RTL of ``a7be91e``, every stage to the ECO at ``858f7bd`` (12 threads), final database
     - final; one SRAM address net at 0.409 pF after global route's antenna round
     - -1.754 (-3.294)
     - +0.049 / +0.019
     - 0
     - 0 router markers after 3 antenna rounds
     - 2,919,120 (global route)
     - :doc:`fifteenth_pass`
   * - fifteenth pass, hold patch at ``5a4b021`` (12 threads), hold patch database
     - sign-off, SIGNOFF PASS, 29 checks pass; ``--release`` 30 pass; own grid maps (Metal1 VDD) and rail span solve fail
     - +0.036 (0)
     - +0.044 / +0.020
     - 0
     - DRC 3 of 3, LVS 13 of 13, 0 router markers
     - 2,919,120 (global route)
     - :doc:`fifteenth_pass`
