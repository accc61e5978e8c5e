Third pass: parent table port, chains within clock gate groups, second repair at global route
============================================================================================

The third pass starts from synthesis of commit ``a601ef0`` and runs the whole back end in ``build/be/pass3``
(``make BUILD=build/be/pass3 place groute final``, 8 threads). It carries three changes, each taken from the
reports of the second pass (:doc:`first_pass`). The second pass's detailed route was stopped when the RTL
changed, since a layout of the old netlist would fail the equivalence and gate-level checks of sign-off.

Parent table read port (RTL)
----------------------------

The second pass's worst path after global route ran from the host link's queue count through the room, yield
and epoch decisions of write steering to the parent table's read address, against an SRAM clock 1.6 ns ahead
of the launching register::

    u_link_hi/count[2]_reg/CLK                     4.050
    ... nor3 (valid), o21ai, xnor2, nand3, nor4 (epoch match), nand2 (accept), mux2 ...
    u_parent_table_lo/u_sram/A_ADDR[1]            11.860
    slack (VIOLATED)                              -0.745

Write steering now gives the read port to the head host data frame whenever one waits, accepted or not, and
to the release step when none waits or once it has waited its bound of three cycles (the bound is unchanged).
The address and enable then depend only on the link's valid flag and the registered wait count. A frame is
accepted only in a cycle in which the release step does not hold the port, and the read data are used only
after an accepted read or a grant, so an extra read changes nothing. ``signoff run --only
lock,design,bench,coverage,mutants`` at ``a601ef0``: bench 10 of 10, throughput 4.00 cycles per command, lines
98.4%, branches 96.9%, mutants 27 of 30 and 19 of 20. ``--only gatesim`` on this pass's synthesized netlist:
10 of 10 runs from four starts (the routed netlist item is open until the pass is routed).

Scan chains within clock gate groups (flow)
-------------------------------------------

In the second pass 3,300 of the 5,548 hold cells of the first pass's tree sat on scan data pins, where a chain
stepped from a register of one clock gate to a neighbour of another, clocked up to 0.9 ns apart. At global route
of the second pass the worst slow-corner hold misses were still such steps, for example::

    to_data[50]_reg/CLK              3.232   (port register)
    u_child_id_list/list_count[5]_reg/CLK      4.110
    u_child_id_list/list_count[5]_reg/SCD      slack -0.327

``flow/stitch.tcl`` now orders each half column by clock gate: the groups in a serpentine of their centres, and
the flops of each group in a serpentine of their own. The chains keep their columns, lengths (647 to 648 flops
on ``clk``, 143 on ``ring_clk``) and synchronizer pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - runs of one clock gate along the chains
     - not counted
     - 1,231
   * - scan wire, Manhattan estimate (um)
     - 192,352
     - 546,303
   * - hold cells after the clock tree
     - 4,395 (71,769 um2)
     - 2,258 (36,872 um2)
   * - design area after the clock tree (um2)
     - 2,763,679
     - 2,733,222
   * - global route wire (um)
     - 6,229,612
     - 6,730,070

The chains now cost 0.35 m more wire, which global route absorbed without overflow; the hold cells and their area
halved. The two passes also differ in the write steering change and in their placement, so the figures compare
the passes, not the stitching order alone.

Second repair at global route (flow)
------------------------------------

In the second pass, repair at global route reported its last setup slack as +0.032 ns, yet the stage ended at
-0.745 ns once the 139 hold cells were legalized and the moved nets routed again. ``flow/groute.tcl`` now times
the legalized and routed state, repairs setup and hold once more, and legalizes and routes the changed nets
again before the antenna diodes. The third pass at global route, slow setup and hold at both corners (ns)::

    before repair          slow setup -1.188 (TNS -35.416)   hold slow -0.062   fast -0.203
    after first repair     slow setup +0.062 (TNS 0)         hold slow +0.046   fast -0.437
    after second repair    slow setup -0.008 (TNS -0.008)    hold slow +0.198   fast +0.061

Before repair the worst path was the carry of the extent's physical address from band A to the splitter in band
B: the extent register's ``sg13g2_sdfrbpq_1`` drove 0.255 pF (1.49 ns) and two ``sg13g2_buf_1`` placement
buffers drove 0.18 to 0.20 pF each (0.8 to 0.9 ns), ahead of the 25-bit add. Repair sized and buffered these
wires. The second round inserted 308 hold cells and 6 setup buffers. Detailed routing was started from this
database, with setup 8 ps short at global route, which the tool notes put about 0.6 ns below the extracted
figure in this kit.

Detailed route
--------------

The first detailed route of this pass (``flow/route.tcl`` at commit ``703a282``, 8 threads, from 22:31 to
00:00 before it was stopped for the change below) converged as the second pass had::

    Number of violations = 46338, 23414, 21452, 1584, 517, 259, 107, 51, 17, 17, 11, 11, 4, 4, ... 4 (24th)

From the 12th iteration on it held 4 markers, each iteration taking 3 to 4 minutes on the whole die. All four
were Metal2 spacing at one spot of the middle channel, between a clock net of the register tables' tree, which
carries the tree's non-default rule of double spacing, and two signal nets::

    violation type: Metal Spacing
        srcs: net:clknet_1_0_0_u_registers\/g_table\[3\].target_clk net:_08970_
        bbox = (993.2200, 2171.2550) - (993.2800, 2171.5450) on Layer Metal2

The stage was changed (commit ``f2aab4b``) to stop after 15 iterations and route the marked nets once more from their guides,
without their non-default rule. Run again from the same global route, it reached the same 4 markers; the two
rounds of routing the marked nets again left 6, because the clock net's name was read without its escapes and
so kept its rule, and only the two signal nets moved. Three antenna rounds then took the antenna violations from
99 to 7 to 1, and 1 net was left (``net27409``, at ``_55238_/A1``). The stage then ended with exit status 1 after
its last report line and before its last message, with nothing on its error output, and make deleted the
database that it had begun to write. The cause was not found: the OpenROAD session's own output went to
``/dev/null`` in that recipe.

The stage now stops after the 12th iteration, writes ``route_detailed.odb`` before the antenna rounds, and
leaves the marked nets to the ECO stage, which routes each net that a marker names again without its
non-default rule. Rerun from the same global route with that script (commit ``abb6c3d``), it reached
the same markers in the same order and wrote ``route_detailed.odb`` after the 12th iteration (4 markers, 63
minutes on 8 threads)::

    Number of violations = 46338, 23414, 21452, 1584, 517, 259, 107, 51, 17, 17, 11, 11, 4

The checkpoint's picture, drawn by ``make picture PICTURE_ODB=.../route_detailed.odb`` (``doc/layout.png`` until the final
database's picture replaced it at commit ``e1d5643``), shows the
logic packed into the middle of bands B and C and along the middle channel, with the east ends of both bands
almost empty; the stuck spot lies in that channel. A lower placement density or a fence that spreads band B east
was the next thing to try against the markers, together with a clock tree built without its non-default rule;
a fourth pass tried both and was stopped at global route once the antenna rounds below had cleared the markers.

Antenna rounds and fill
-----------------------

Detailed routing now runs as two stages: ``route_detailed`` (global guides to the 12th iteration, writes
``route_detailed.odb``) and ``route`` (antenna rounds from that database, writes ``route.odb``), so that a stop
in the antenna rounds no longer costs the hour of routing. ``make ... -o .../route_detailed.odb final`` at
commit ``477567f`` ran the antenna rounds from the checkpoint::

    round 1   ANT-0002 Found 99 net violations, GRT-0015 Inserted 159 diodes
              Number of violations = 3309, 1494, 1468, 41, 15, 4, 4, 1, 1
    round 2   ANT-0002 Found 5 net violations, GRT-0015 Inserted 10 diodes
              Number of violations = 206, 25, 11, 2, 2, 1, 1, 1
    round 3   ANT-0002 Found 0 net violations
    router markers: 1
    Design area 2749111 um^2 55% utilization.

The router's last marker was a Metal3 short between the same clock net and ``net24541`` at (989.7, 2171.3);
sign-off's routing check, which reads the routed database, found no short, open or rule violation (below).
The final stage placed 170,264 fill cells without decaps and snapped the ten supply tap pins to the kit's
5 nm grid (``flow/common.tcl``, ``snap_pins_to_grid``): a sign-off trial of ``drc`` on the routed checkpoint's
GDS had named 32 edges of them under ``topmetal2_pin_Offgrid``, together with 4,588 ``NW.b`` and 122
``pSD.b`` markers at row gaps that fill closes. The flow's own extraction of the final database read
slow setup -0.601 ns (TNS -5.276), hold +0.014 ns slow and +0.039 ns fast.

Whole sign-off run
------------------

``signoff run signoff/marquee_ios.toml -j 7 -D build=build/be/pass3 --out build/signoff/pass3 --record`` at
``b6c6d3b`` (59 minutes, 54 of them the DRC deck): 23 checks passed, among them ``drc`` (kit deck, 3 of 3),
``lvs`` (13 of 13), ``routing`` (0 of 60,084 nets open, 0 violations), ``antenna``, ``equiv``, ``rtl``,
``gatesim`` on the synthesized and routed netlists (ten runs from four starts each), ``power`` (31.08 mW on
``test=workload`` at the typical corner), ``ir`` (VDD 0.246%, VSS 0.272% against 1.6%), ``mutants`` and
``coverage``. Its figures are in ``runs/signoff.csv``. What failed::

    FAIL  crossings   unlisted/func: u_registers.core_running_reg (clk) to
                      u_ring_bridge.u_core_running_sync.stage_1_reg (ring_clk)
    FAIL  electrical  slew/func/slow_1p08V_125C: 125 pins over; worst
                      u_extent_lookup/extent1_physical[6]_reg/D 3.618 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 107 pins over; worst place24471/X 463.5 fF (at most 300)
                      slew/func/typ_1p20V_25C: 5 pins over; worst u_volume_table/u_sram/A_DIN[29] 0.7087 ns
                      (at most 0.476)
    OPEN  slack       setup/func/slow_1p08V_125C: -1.2235 ns, u_ring_bridge/request_data_address[1]_reg/Q to
                      u_ring_bridge/response_data_read_data[3]_reg/D; 191 of 21146 endpoints miss, by 31.95 ns
    FAIL  clocks      slew/func/typ_1p20V_25C: 386.05 ps (at most 150),
                      u_extent_lookup/extent0_physical[23]_reg/CLK; 105 of 9860 pins over

plus the two pending rows of routing and of the routed gate-level runs, which now pass and were removed.
Hold was met at every corner (+0.066 ns), port-register skew within 0.287 ns of the mean at the slow corner.

Diagnosis:

- The crossing entry named the core's running flag by the ring bridge's register, which synthesis merged
  into ``u_registers.core_running_reg``; the entry now names that register.
- The flow timed 0.6 ns better than sign-off on the same database. Sign-off sets each cut layer to the
  technology LEF's resistance (20 ohm for Via1 to Via4, 4 and 2.2 for the top vias) before it extracts,
  where the platform's RC file had set the flow's vias to 2 ohm; and it scales capacitance by 1.12 at the slow
  corner (``*C_UNIT 1.12 PF`` in its SPEF). The worst path above has a ``sg13g2_nor2_1`` on 185 fF with a 2.34 ns
  edge and an ``sg13g2_a21o_1`` on 325 fF, which the flow's estimate had left unrepaired. The flow now gives the
  vias the LEF's resistance (``set_cut_resistance_from_lef``), and global route repairs slew and capacitance
  with 15% in hand.
- Every clock pin over 150 ps sits on a leaf net of a gated clock whose few registers lie far apart. The
  worst::

      clkbuf_4_9__f_u_extent_lookup/stage6_clk/X (sg13g2_buf_16)   4 loads, 0.379 pF   slew 0.076
      u_extent_lookup/extent0_physical[23]_reg/CLK                 wire 0.209 ns       slew 0.452 (slow)

  The leaf's five pins span 190 by 344 um, so the wire sets the edge, and a stronger driver cannot help.
  ``split_slow_clock_leaves`` keeps the sinks within 40 um of such a driver and gives each group of the
  others (30 um reach, farthest first) a ``sg13g2_buf_8`` at its centre.
- The SRAM data pins over the typical and fast slew limits are not seen by a flow that times only the slow and
  fast corners with the slow corner's larger limits; the ECO stage loads the typical corner too.

Own checks on the final database
--------------------------------

- ``make scan-sim BUILD=build/be/pass3 SCAN_NETLIST=build/scan_sim/final_pass3.v`` on the netlist written from
  ``final.odb``: 16 passed, 0 failed, ``scan sim: PASS``. ``make scan-sim-cases`` with the same netlist: its one
  case, ``scan_sim_cut_link``, failed on the chain it cuts alone (``FAIL chain 7 on clk: 648 flops, 341 wrong bits
  from cycle 650``, 15 passed, 1 failed).
- ``make four-state`` at ``a41624e`` (Icarus, RTL with the kit's cell models): ``FOUR STATE PASS: 1539 cycles
  checked, no control output X or Z``; ``make four-state-cases``: the register left without reset failed with
  ``FOUR STATE FAIL: 3078 unknown control outputs in 1539 cycles`` (``ho_valid`` and ``to_valid`` unknown in reset).
- ``make grid-maps-cases``: the results with renamed columns failed at the input check, and the via over its limit
  failed with ``FAIL em VDD TopVia2: 1 over 70% of the DC limit, worst 80.0%``.
- ``make grid-maps BUILD=build/be/pass3 SIGNOFF_IR=build/signoff/pass3/ir`` on the sign-off run's ir results:
  worst static drop at 1.25 times the workload's power 3.68 mV on VDD and 4.09 mV on VSS (0.31% and 0.34% of
  1.2 V), worst strap or via 35.7% of its DC limit (Metal1 rail of VDD) against 70%, ``grid maps: PASS``.
  The maps are ``doc/grid/*.png`` and the table ``runs/grid_maps_pass3.txt``. The limits are the technology
  LEF's, which states no temperature, so they are taken as the limits at 125 C (open).

What is not done yet
--------------------

- Setup at the slow corner, the slew and capacitance limits and the typical corner's clock pin slew (above).
  The ECO stage on this pass's final database, timed on the sign-off run's parasitics (stopped in its antenna
  rounds), and a fifth pass from this pass's clock tree with the corrected via resistance, the leaf split and the
  margins at global route are recorded in :doc:`fifth_pass`.
- The DC current limits' temperature (``em_temperature``).
