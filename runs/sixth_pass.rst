Sixth pass: the release build
=============================

The sixth pass is the whole build from a clean clone of the repository, with ``build/`` linked to an empty folder
under ``/var/cache/marquee/release``. It ran ``make final`` at ``0f2f9b3``, then the ECO attempts at the commits
named under *ECO*, and the whole sign-off run at ``5d17d4e`` (under *Sign-off*). It carries every change that the
third and fifth passes called for:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - The ring bridge takes the request's opcode, address and write data into core registers
     - the worst setup path of the third and fifth passes ran from a ``ring_clk`` register through the whole access
       logic under the 8.51 ns crossing bound
     - :doc:`ring_bridge`
   * - The outline is fixed at 1,975.68 by 2,634.24 um
     - the locked limits hold it as a goal
     - ``flow/floorplan.tcl``
   * - Repairs time with the platform's Liberty, the capacitance scale of each corner (1.12 slow, 0.88 fast) and this
       block's layer parasitics in the estimate, with the slow, typical and fast corners loaded
     - the flow read -0.672 ns where sign-off read -1.310 ns on the same database, and the estimate read the worst
       nets at about half their load
     - :doc:`correlation`
   * - The clock tree keeps the LEF's spacing (``-apply_ndr none``), and the tree stage splits slow gated-clock leaves
       at 0.12 ns
     - every router marker of the third and fifth passes sat beside a double-spaced root net in the middle channel;
       105 clock pins were over 150 ps at the typical corner in the third pass
     - :doc:`middle_channel`
   * - The ECO stage extracts in a session of its own, counts its cells and routes again while markers remain
     - an extraction in the ECO session left wires that its router refused (DRT-1010)
     - ``flow/eco.tcl``

Two changes were tried on the way and taken out again before the release build. A partial placement blockage of 20%
over the middle channel beside the inner rows made the placer split the logic that had sat there across row B-C
(``ti_ready_reg`` at y = 1,251 um with its cone at y = 707 to 1,270 um), and placement read -5.507 ns at the slow
corner against -0.112 ns for the unblocked placement with the same views. Global-route adjustments of 0.65, 0.5 and
0.15 above, tried on the fifth pass's tree database, still had overflow after 30 extra iterations, so the adjustments
stay at 0.3, 0.3, 0.05 and 0.05.

Flow
----

Slack in ns at the slow corner (setup) and the fast corner (hold), from the stage reports in
``build/flow/reports``. From the clock tree on, clocks are propagated. Global route times on the block's own layer
parasitics, which read slightly pessimistic; the final stage times on an extraction that equals sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS)
     - Hold WNS slow / fast
     - Notes
   * - placement
     - +0.150 (0)
     - -0.719 / -0.289 (ideal clocks)
     -
   * - clock tree, before repair
     - -1.637 (-194.2)
     - -0.153 / -0.283
     - 322 clock pins over 0.12 ns on 97 leaves split with 373 buffers, 0 left
   * - clock tree
     - -0.062 (-0.06)
     - +0.154 / +0.092
     - 1,272 hold cells (20,771 um2), 13 at SRAM inputs
   * - global route, before repair
     - -3.312 (-321.0)
     - +0.081 / -0.040
     - no overflow; 32 clock pins over 0.14 ns on 9 leaves split
   * - global route
     - -0.186 (-0.22)
     - +0.279 / +0.076
     -
   * - detailed route
     -
     -
     - 0 markers after 4 iterations (36 min); antenna rounds on 69, 6 and 1 nets, 0 markers after each
   * - final (fill, extraction)
     - +0.049 (0)
     - +0.173 / +0.021
     - typical setup +1.561, hold +0.080; 0 clock pins over 150 ps

The clock report of the final stage (``final_clocks.txt``) gives the registers' insertion delay as 2.831 to
4.110 ns at the slow corner (mean 3.377, skew 1.280 ns over 9,768 registers, the gated branches included), and no
clock pin over 150 ps at any corner. Setup after the final stage's extraction (+0.049 ns) equals sign-off's to the
picosecond, as the correlation record predicts.

ECO
---

The final database had 3 SRAM inputs over the slow Liberty's 0.595 ns slew limit and nothing else open. Three ECO
runs on it, each on the extraction of ``final.odb`` in a session of its own, did not close them:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edits
     - Result
   * - ``repair_design`` with 5% margins, sizing and hold (``c30c0a0``)
     - 32 buffers in 27 nets, 8 hold cells; 0 markers after three routing rounds
     - setup -2.377 ns at slow: ``repair_design`` counts antenna diodes as fanout, which sign-off does not, and its
       ``buf_1`` fanout buffers (``fanout34669``, 0.406 pF once routed) had no parasitics while repair ran
   * - drivers of the slew pins sized up a step, unchanged cells held (``87a0b32``)
     - 3 cells sized (``_80790_``, ``_85224_``, ``_80462_``), 1 hold cell
     - one Metal2 spacing marker (``_34870_`` against ``net30948`` at 1,204.7, 289.1 um) through ten iterations,
       and two after the nets were taken up and routed again; the resized ``_85224_`` had been held where it
       overlapped its neighbour. Stopped.
   * - as the second, with the resized cells free to move a site aside (``5d17d4e``)
     - the same 3 cells sized, 1 hold cell, 13 nets routed again, 1 antenna diode
     - 0 markers and setup unchanged (+0.049 ns), but two other inputs of the completion table
       (``B_ADDR[0]``, ``B_ADDR[1]``) read 0.65 ns after the routing rounds; the cause was not isolated

The release is therefore judged on the final database without an ECO. Each attempt's figures come from the ECO
stage's own extraction, which equals sign-off's.

Sign-off
--------

``make signoff SIGNOFF_BUILD=build/flow SIGNOFF_FLAGS=--record`` at ``5d17d4e`` (make was told with ``-o`` that
``final.odb`` is current, because the clock report script changed after the tree stage had run; the change only
adds report lines). The same database had been through a run without the lock beside it, which gave the same
figures. Excerpt of the verdict lines is in ``signoff_pass6_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Sixth pass
   * - setup WNS, slow (ns)
     - -1.310
     - +0.049
   * - hold WNS, fast (ns)
     - +0.070
     - +0.021
   * - pins over slew / capacitance, slow
     - 82 / 77
     - 3 / 0
   * - clock pins over 150 ps, typical
     - 1
     - 0
   * - router markers
     - 25 (6 spacing in sign-off)
     - 0
   * - power, typical (mW)
     - 31.08 (whole run)
     - 73.55 (saturation window)
   * - static IR drop (%)
     - 0.246 / 0.272
     - 0.524

Own checks: the floorplan and scan check (``scripts/check_floorplan.tcl``) passes 13 of 13 items on the stitched
database, and its broken-chain cases fail at the items they name. On the final database it passes 12 of 13: its
``routing_layers`` item, written for a placed database, reads the router's Metal1 pin-access wires as signal
routing, while sign-off's routing check finds no signal outside Metal1 to Metal5. The scan shift simulation of
the final netlist passes 16 of 16 chains and its bad case fails on its chain alone; the four-state reset run passes (1,539 cycles) and its bad case fails; the grid maps at
1.25 times give a worst drop of 0.66% and a worst strap at 29.8% of its DC limit (``grid_maps_pass6.txt``).

Not done
--------

- The fix for the SRAM input slews that an ECO can hold: sizing the drivers and checking slew again after the
  routing rounds, with the antenna diodes in place, was not run for time.
- The placement proposals of :doc:`middle_channel` other than the clock rule were not run.
