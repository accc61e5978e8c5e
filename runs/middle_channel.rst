Middle channel of the fifth pass
================================

The twelve SRAMs stand in four rows between the three logic bands, and the only upright gap through the two
inner rows is the middle channel (x = 887.7 to 1,088.2 um between the macros, 180 um between their halos).
Because the SRAMs block Metal1 to Metal4 and Metal5 runs across, a net from one band to the next crosses an
inner row either in the channel or in the strips beside the rows. Those strips are 83 um wide at row A-B on
either side. At row B-C they are 182 um on the west and 465 um on the east, where the rows end at the child
list and the completion table. This record measures that traffic on the fifth pass's databases
(``build/be/pass5``, flow at ``aa63e42``): ``groute.odb`` for the map and the crossings, ``reports/route_drc.rpt``
for the router's markers, and the sign-off run ``build/signoff/pass5`` for the routing and electrical results.
The fifth pass's global route used the adjustments of :doc:`groute_layer_adjustment` (0.3 on Metal2 and Metal3,
0.05 on Metal4 and Metal5).

Congestion map
--------------

.. image:: congestion_pass5.png

The map is the global router's own usage and capacity for each 7.2 um gcell, as it stores them in the
database, summed over squares of 3 by 3 gcells. The router counts blockages and the layer adjustment as usage.
At 0.3, about a third of every Metal2 and Metal3 gcell is therefore full before any wire is placed, and
every gcell over an SRAM reads full on all four layers. The channel beside each inner row is the busiest place
on Metal2 and Metal4:

.. list-table:: Usage over capacity in the channel beside each row (full gcells in brackets)
   :header-rows: 1

   * - Channel beside
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - row A-B (y = 1,712 to 2,146 um, 1,680 gcells)
     - 86% (432)
     - 68% (116)
     - 74% (134)
     - 17% (0)
   * - row B-C (y = 752 to 1,214 um, 1,820 gcells)
     - 86% (403)
     - 65% (71)
     - 75% (87)
     - 11% (0)

The channel is also the most crowded place for cells. In ``groute.odb`` it is 71% full beside row A-B and
80% full beside row B-C, against 27% in band A, 59% in band B and 34% in band C (cell area over row area).

Nets across the rows
--------------------

``scripts/channel_nets.tcl`` cuts each inner row through the middle of its widest macros (y = 2,050 um for
row A-B and y = 1,104 um for row B-C). A net crosses when its driver and at least one load lie on opposite
sides of the cut, and its guides at the cut give the passage. Each end is traced to its timing startpoints and
endpoints, whose first hierarchy level names the unit. This is needed because synthesis left most gates
without a unit in their names. Clock nets are counted but not traced.

.. list-table:: Nets across each row by passage
   :header-rows: 1

   * - Row
     - Kind
     - Channel
     - West strip
     - East strip
     - Total
   * - A-B
     - signal
     - 435
     - 185
     - 28
     - 650 (2 of them with their only guide at the cut over a macro)
   * - A-B
     - clock
     - 64
     - 11
     - 3
     - 78
   * - B-C
     - signal
     - 355
     - 109
     - 81
     - 545
   * - B-C
     - clock
     - 89
     - 4
     - 14
     - 107

In the next table each signal net is counted under the first concern that matches one of its ends. *Inside*
counts the nets whose every pin is a cell standing in the channel itself.

.. list-table:: Signal nets across each row by concern (channel, west, east, total, inside)
   :header-rows: 1

   * - Concern
     - Row A-B
     - Row B-C
   * - ring node, ring bridge and registers
     - 312, 103, 1, 417, 83
     - 80, 1, 16, 97, 32
   * - BIST controller and collars
     - 8, 20, 23, 51, 0
     - 33, 6, 13, 52, 3
   * - results of the volume and extent lookups
     - 52, 60, 1, 114, 10
     - 19, 32, 2, 53, 0
   * - port registers and ports
     - 33, 1, 2, 36, 9
     - 97, 54, 8, 159, 25
   * - other datapath (splitter, links, tracker)
     - 30, 1, 1, 32, 14
     - 126, 16, 42, 184, 64

Of the 417 nets at row A-B that touch the ring or the registers, 324 join nothing but the ring, the registers
and the SRAM wrappers. Their ends are in the register ring's programming path, not in the command path. The most
frequent unit pairs are listed below. *South* means that the driver is north of the cut.

.. list-table:: Most frequent unit pairs (channel / west / east, the rest over a macro)
   :header-rows: 1

   * - Row
     - From
     - To
     - Heading
     - Nets
   * - A-B
     - registers and ring
     - ring bridge
     - south
     - 58 (33 / 25 / 0)
   * - A-B
     - registers
     - registers
     - south
     - 46 (46 / 0 / 0)
   * - A-B
     - registers
     - registers
     - north
     - 39 (39 / 0 / 0)
   * - A-B
     - ring bridge
     - SRAM wrappers
     - north
     - 34 (15 / 17 / 1)
   * - A-B
     - BIST controller and collars
     - extent bank collars
     - north
     - 34 (4 / 15 / 15)
   * - A-B
     - extent lookup and ring
     - ring bridge
     - south
     - 32 (10 / 22 / 0)
   * - A-B
     - extent lookup
     - splitter and port registers
     - south
     - 21 (11 / 9 / 0)
   * - B-C
     - port registers
     - output ports
     - south
     - 41 (7 / 34 / 0)
   * - B-C
     - volume lookup
     - splitter
     - south
     - 22 (3 / 19 / 0)
   * - B-C
     - BIST controller
     - collars
     - north
     - 19 (11 / 2 / 6)
   * - B-C
     - ``hi_`` ports, through hold buffers
     - ``u_link_hi``
     - south
     - 16 (14 / 2 / 0)
   * - B-C
     - write steering
     - write steering
     - both
     - 31 (17 / 0 / 14)

The crossings follow from where the placer put each unit. Several units stand on both sides of a row or in
the channel, and their own nets cross with them:

.. list-table:: Cell area of split units by place (um2)
   :header-rows: 1

   * - Unit
     - North row
     - Band A
     - Channel A-B
     - Beside A-B
     - Band B
     - Channel B-C
     - Band C
   * - ``u_registers``
     - 4,687
     - 28,829
     - 13,911
     - 21,250
     - 61,661
     - 864
     - 0
   * - ``u_ring_bridge``
     - 0
     - 911
     - 8,762
     - 381
     - 102
     - 466
     - 0
   * - ``u_live_maps``
     - 0
     - 0
     - 0
     - 0
     - 31,756
     - 1,745
     - 33,501
   * - ``u_release_step``
     - 0
     - 0
     - 0
     - 0
     - 4,193
     - 5,109
     - 64
   * - ``u_completion_merge``
     - 0
     - 0
     - 0
     - 0
     - 3,233
     - 4,859
     - 37,727
   * - ``u_bist_controller``
     - 0
     - 0
     - 0
     - 0
     - 191
     - 2,170
     - 0

*Beside A-B* is mostly the pocket under the volume table (x = 103 to 888 um, y = 1,712 to 1,857 um), which
opens onto band B. The port registers stand away from their pins. The 234 ``to_`` registers found by name
average x = 890 um, although their pins are on the east edge at x = 1,955 um, and 15 of them are in band A. Of the
``ho_`` registers, 44 are in band B and 36 in the channel beside row B-C, although their pins are at the
height of band C. The extent lookup's output registers are split as well. Thirteen of the 30
``extent1_physical`` registers and all nine ``extent0_mirror`` and ``extent1_mirror`` registers are in
band B (y = 1,348 to 1,499 um). Their bank select gates stayed in band A, so each of those wires is driven from
a gate instead of a register.

Router markers
--------------

All 25 markers of the fifth pass's last detailed route are Metal2 spacing, at 23 places in three groups. Every
group is within one gcell of clock nets that carry the tree's rule ``CTS_NDR_0`` (0.2 um wide, 0.42 um
spacing on Metal2 to Metal5, twice the kit's 0.21 um). Twenty-two of the markers name such a net themselves.

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Markers
     - Nets named
     - Ruled clock nets within a gcell
   * - x = 946, y = 2,183, in band A 37 um north of row A-B, in front of the channel
     - 3
     - ``clknet_1_0_0_u_registers/g_table[13].target_clk``, ``_31500_``
     - ``clknet_1_0_0_u_registers/g_table[13].target_clk``, ``clknet_1_0_0_u_registers/g_table[3].target_clk``
   * - x = 1,039 to 1,041, y = 1,170, in the channel 44 um below the top of row B-C
     - 13
     - ``clknet_0_u_live_maps/map_group[24].child_clk``, ``_23804_``, ``net26258``, ``_23757_``
     - ``clknet_0_u_live_maps/map_group[24].child_clk``, ``...map_group[8].child_clk``,
       ``clknet_0_u_splitter/parent_clk``
   * - x = 1,038 to 1,040, y = 1,200 to 1,202, in the channel about 12 um below the top of row B-C
     - 9
     - ``clknet_0_u_live_maps/map_group[24].child_clk``, ``_35386_``, ``_35388_``, ``_35390_``
     - ``clknet_0_u_live_maps/map_group[24].child_clk``, ``...map_group[8].child_clk``

Sign-off's routing check kept six of them, at (1,039.8 to 1,040.0, 1,199.9 to 1,200.4) and (1,040.0, 1,170.3
to 1,170.5). The third pass's markers stood at the first place (x = 990 to 994, y = 2,171, beside
``clknet_1_0_0_u_registers/g_table[3].target_clk``). Each of these gated groups is split across a row. The
flops of ``u_registers/g_table[13]`` are 26 in band A, 9 in the channel, 26 in the pocket and 4 in the north
row, and those of ``g_table[3]`` are 24 in band A, 8 in the channel, 26 in band B and 7 elsewhere. The flops of
``u_live_maps/map_group[24]`` are 5 in band B, 12 in the channel and 17 in band C. Each tree therefore climbs
through the end of the channel under its double spacing. The rule is on 614 nets: the roots of all 222 trees,
104 of the 295 first-level nets, 48 of the 676 second-level nets and 240 other clock nets, such as gate
outputs. The channel carries 283 clock nets beside row A-B (36 of them ruled) and 416 beside row B-C (50
ruled).

The worst electrical misses of the sign-off run do not cross in the channel but in the strips beside the
rows. The 3.847 ns slew at ``u_extent_lookup/extent1_physical[5]_reg/D`` comes from ``_76978_``
(``sg13g2_nand2_1`` at (596, 2,194) in band A, 412.7 fF), whose wire goes round row A-B through the west strip
to the register at (528, 1,499) in band B. The 560.8 fF on ``u_bist_controller/test_address[5]_reg/Q`` is
driven from the controller in the channel beside row B-C, and that net crosses the row through the west strip.

Placement trials
----------------

Two placements of the fifth pass's grid database (``pdn.odb``) were made to measure a partial blockage. Each
had port buffers, ``global_placement -density 0.60`` without the timing and routability modes,
``detailed_placement`` and global route with 30 congestion iterations. None had scan tie sharing, a clock tree
or repair, so their counts compare with each other and not with the flow's. The second trial added
``create_blockage -max_density 20`` over the channel beside each inner row, between the halos. Each placement
was then routed again with the kit's usual adjustments (0.65, 0.5, 0.15 and 0.15).

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass (flow)
     - Trial, plain
     - Trial, 20% blockage in the channel
   * - cells in the channel beside row A-B / B-C
     - 71% / 80%
     - 54% / 48%
     - 2% / 0%
   * - signal nets across row A-B (channel / west / east)
     - 650 (435 / 185 / 28)
     - 261 (256 / 4 / 1)
     - 236 (210 / 26 / 0)
   * - signal nets across row B-C (channel / west / east)
     - 545 (355 / 109 / 81)
     - 574 (243 / 115 / 216)
     - 550 (138 / 133 / 279)
   * - channel Metal2 beside row A-B / B-C at 0.3, 0.3, 0.05, 0.05
     - 86% / 86%
     - 73% / 67%
     - 55% / 50%
   * - the same at 0.65, 0.5, 0.15, 0.15 (full gcells)
     - not run (the first pass overflowed)
     - 89% / 87% (535 / 365)
     - 76% / 76% (28 / 1)
   * - overflow at either setting
     - 0 at 0.3
     - 0
     - 0

A third trial bound the named cells of ``u_registers``, the ring, the extent lookup and the extent bank
wrappers and collars to band A through a region and a group. Global placement did not converge::

    [INFO GPL-0015] Region area:                468860.314 um^2
    [INFO GPL-0017] Fixed instances area:       693746.726 um^2
    [INFO GPL-0019] Utilization:                   -78.579 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

It failed the same way with the blockage added. A region without a group was ignored, and ``u_registers`` went
to band B. In this OpenROAD a fence cannot hold a unit to a band, and it could only bind a unit's registers in
any case, because its gates carry no unit name.

Proposals
---------

These are ranked by expected gain against risk. None moves a macro or changes the outline.

1. Add a partial placement blockage (``create_blockage -max_density 20``) over the channel beside rows A-B and
   B-C in ``flow/place.tcl``, ahead of the first global placement. In the fifth pass the channel is the
   densest place on the die (71% and 80%), and 115 nets at each row run entirely between cells standing in
   it. Every marker is at one end of the channel. The ring bridge (8,762 um2) and the BIST controller
   (2,170 um2) also stand there. In the trial the blockage emptied the channel and took its Metal2 from 73% to
   55% and from 67% to 50%. Repair and the leaf split in global route place cells after this step, so you must
   check that ``detailed_placement`` and the resizer keep to the blockage.
2. Keep ``CTS_NDR_0`` on the ungated trunk from ``clk`` to the clock gates, and clear it on the gated trees
   after ``clock_tree_synthesis`` in ``flow/cts.tcl``. The walk from the clock port through buffers that the
   SRAM clock code already makes can find the trunk. ``-apply_ndr root_only`` is not enough, because the nets
   in 22 markers are themselves tree roots (``clknet_0_...``). Every marker of the third and fifth passes lies
   next to a ruled gated tree. The fourth pass built its tree without the rule and reached global route with
   setup at +0.021 ns and no overflow, and the ECO stage already clears the rule on nets that a marker names.
3. Keep the programming path in one band. ``u_registers`` (131,000 um2), the ring bridge and the ring node
   stand in five places, and 417 of the 650 nets at row A-B touch them. Band A has room (27% full). In band A
   the serial ring would cross each row with 18 wires, and the ring's writes to the extent banks would stay in
   the band. What would still cross is the volume table's write port in the pocket, the target table reads
   and the event pulses (roughly 100 to 200 nets by the unit-pair table, an estimate). The split ``g_table``
   groups at the first marker place would then close up. Because fences fail here (see the trials), the named
   registers must be placed by script, in rows, as fixed cells before global placement, in the way the
   floorplan places the macros. The gates follow them.
4. By the same means, hold ``u_live_maps`` in band C, where its check and clear stage belongs on the return
   path, and only the set from the splitter crosses. Hold the extent lookup's output registers in band A next
   to the bank select gates. The first removes the split ``map_group`` trees at the second and third marker
   places. The second makes the crossing of the extent results start at a register that repair can buffer.
   Those gate-driven wires carry the 3.847 ns and 3.65 ns slews and the 412.7 fF on ``_76978_/Y``.
5. Place each port register beside its pin after ``place_pins`` and fix it. At row B-C, 159 crossing nets
   have a port or a port register at one end, many of them from the ``ho_`` registers in band B and in the
   channel. The ``to_`` registers stand a
   millimetre from the east edge, which also eats into the 4.3 ns port budget.
6. Go back to 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 once 1 to 3 are in, or set it over
   the bands with ``set_global_routing_region_adjustment`` and keep 0.2 and 0.05 over the channel, where the
   blockage leaves few pins. At 0.65 and 0.15 the channel keeps about 146 Metal2 and 354 Metal4 tracks. That
   is the 499 signal and clock nets that crossed it in the fifth pass and nothing more. The blocked trial
   routed at those settings with 28 full gcells in the channel instead of 535. Earlier, lowering the channel's
   adjustment alone gained nothing while the channel was full of cells.

Metal5 over the SRAMs is not a fix for the channel. The global router gives Metal5 no capacity there, and
only 14 of the 10,940 Metal5 signal segments of the final route (``picture/layout.def``) lie over an SRAM,
although the SRAM LEF obstructs only Metal1 to Metal4. Metal5 runs across and cannot carry a net from one band
to the next, and the channel uses only 11% to 17% of it. The cause of the blockage was not found.

Regenerating
------------

The map needs only the database. ``channel_nets.tcl`` also reads the slow Liberty files named by
``STDCELL_SLOW_LIB`` and ``MACRO_SLOW_LIBS``, as the make flow exports them. Both scripts stop on a database
without a global route. For another build, replace ``pass5``::

    GROUTE_ODB=build/be/pass5/groute.odb CONGESTION_TABLE=/tmp/congestion_pass5.tsv \
        openroad -no_init -no_splash -threads 4 -exit scripts/congestion_map.tcl
    python3 scripts/congestion_map.py /tmp/congestion_pass5.tsv runs/congestion_pass5.png \
        --markers build/be/pass5/reports/route_drc.rpt --title "Fifth pass, build/be/pass5/groute.odb ..."
    GROUTE_ODB=build/be/pass5/groute.odb CHANNEL_TABLE=/tmp/channel_pass5.tsv \
        MARKER_REPORT=build/be/pass5/reports/route_drc.rpt \
        openroad -no_init -no_splash -threads 4 -exit scripts/channel_nets.tcl
    python3 scripts/channel_nets.py /tmp/channel_pass5.tsv --top 10

Sixth pass
----------

The sixth pass (:doc:`sixth_pass`) took proposal 2 in its simplest form: the clock tree keeps the LEF's spacing on
every net (``-apply_ndr none``). It also tried proposal 1, a 20% partial placement blockage over the channel beside
both inner rows, and took it out again before global route. The placer then split the logic that had sat in the
channel across row B-C, and placement read -5.507 ns at the slow corner against -0.112 ns without the blockage.
Proposals 3 to 6 were not run, and the adjustments stay at 0.3, 0.3, 0.05 and 0.05.

.. image:: congestion_pass6.png

The channel is as full as before (Metal2 and Metal4 beside both rows), but no clock net carries a wider spacing.
Detailed routing reached 0 markers after four iterations, and held 0 through three antenna rounds. The same
scripts on the sixth pass's ``groute.odb`` count 562 signal and 61 clock crossings of row A-B (448 and 48 in the
channel) and 509 signal and 73 clock crossings of row B-C, none with a non-default rule.

Not done
--------

Only the clock rule was run through the flow, so the effect of the other proposals on timing, on the clock tree
and on detailed routing is not known. The trials had no clock tree, repair or detailed route, and their figures
only compare placements. The estimate in proposal 3 comes from the unit pairs, not from a run. Split gated groups and register
positions were counted from instance names in scratch queries of ``groute.odb``, not by the scripts. The
fourth pass's ``groute.odb`` (density 0.50, no tree rule) was measured with the same scripts. It gave 679
signal crossings at row A-B, 394 of them touching the ring or the registers, and a channel Metal2 of 84% and
81%, so the lower density alone does not clear the channel.
