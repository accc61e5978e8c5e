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

``doc/layout.png`` is this checkpoint, drawn by ``make picture PICTURE_ODB=.../route_detailed.odb``. It shows the
logic packed into the middle of bands B and C and along the middle channel, with the east ends of both bands
almost empty; the stuck spot lies in that channel. A lower placement density or a fence that spreads band B east
is the next thing to try against the markers, together with a clock tree built without its non-default rule.

What is not done yet
--------------------

- On this pass's stitched database, ``make check-floorplan`` passed all 13 checks, each of the three broken chains
  of ``make check-scan-cases`` failed at the item that it names, and ``make scan-sim`` shifted the flush pattern
  through all 16 chains (16 passed, 0 failed). The shift simulation of the routed netlist is still to run.
- Fill, GDS, extraction and the whole sign-off run of this pass; the scan shift simulation and the gate-level
  runs of the routed netlist; the grid maps from sign-off's ir results.
