Eighth pass: setup at the slow corner and release 1.1
=====================================================

The seventh pass (:doc:`seventh_pass`) met every sign-off check but setup, which missed by 0.053 ns at the slow
corner at two endpoints from the ``to_ready`` port, and its grid maps left the Metal1 VDD rails at 84.2% of the
125 C limit. This record gives the cause of the setup miss, the fix in the global-route stage, the trials that
failed on the way, and the build from a clean clone whose sign-off run passed, as the first build of release 1.1 (not signed off, since its
grid maps failed). The ninth
pass (:doc:`ninth_pass`) replaced it as release 1.1: built at one commit, with the grid that passes the grid maps.

Setup at the slow corner
------------------------

Both failing paths start at ``to_ready``, whose input delay of 4.3 ns leaves about 1.5 ns inside the block. On the
seventh pass's tree database (the same database that ``make cts`` gives at this commit, -0.329 ns at slow), global
route read -0.390 ns and sign-off -0.053 ns. The global-route reports of this pass show two separate causes:

- The write pointer path of the target-out queue carried 20 ``rebuffer`` cells in a row (about 0.12 ns each), which
  the setup repair had strung on it and then left. The path has 1.7 ns to spare without them.
- The enable of the entry 0 clock gate (``u_link_to/g_entry[0].u_entry_gate``) came from ``_78378_``, a
  ``nor3_2``, the largest ``nor3`` of the kit, over 0.105 pF of wire. Its slew at the gate was 1.04 ns, and the
  gate's setup time at the slow corner rises with the enable's slew (0.165 ns at a slew of 0.17 ns, 0.41 ns at
  1.04 ns). The
  setup repair neither buffered nor moved it.

.. code-block:: text

   Startpoint: to_ready (input port clocked by clk)
   Endpoint: u_link_to/g_entry[0].u_entry_gate/u_cell (rising clock gating-check end-point clocked by clk)
   Fanout      Cap     Slew    Delay     Time   Description
        2    0.014    0.064    0.099    9.140 v _42951_/Y (sg13g2_inv_2)
        1    0.105    1.042    0.844    9.984 ^ _78378_/Y (sg13g2_nor3_2)
                      1.043    0.022   10.006 ^ u_link_to/g_entry[0].u_entry_gate/u_cell/GATE (sg13g2_slgcp_1)
                               -0.410    9.733   library setup time
                                        -0.273   slack (VIOLATED)

The fix is in ``flow/groute.tcl``, after the second repair. It walks every path with negative slack, takes out
each run of three or more ``rebuffer`` buffers in a row with ``remove_buffers``, routes every net again and
repairs once more without the buffering moves, so that no new chain is strung. It then buffers each clock gate
enable that is slower than 0.3 ns and has under 0.1 ns of setup slack with a ``buf_4`` beside its driver.

Each step was judged at global route, from the same tree database.

.. list-table:: Global route, slow corner, from the tree database at -0.329 ns
   :header-rows: 1

   * - Trial
     - What it did
     - Result
   * - A
     - took out the 20 chained cells inside the incremental global route
     - the merged net of ``_42950_/Y`` read 4,860.8 pF and setup -26,796 ns. The incremental router had left that
       net a wrong route, so the trial was stopped and its code changed.
   * - B
     - took the chain out, routed every net again (1 min 35 s), then repaired without buffering moves
     - -0.354 ns after the new route, -0.230 after the repair, -0.238 written (1 endpoint, the entry gate). The
       write pointer path went from failing to +1.729 ns.
   * - C
     - ``set_max_transition 0.3`` on the clock gates' enable pins before ``repair_design``
     - stopped with STA-0100 (unsupported object type Pin), since OpenSTA takes no pins in this command
   * - D
     - B, then the enable buffers, run on B's written database
     - 6 enables buffered, +0.015 ns at slow (hold +0.257 ns). The entry gate path reads +0.386 ns (enable slew
       0.17 ns, setup time 0.165 ns).

``remove_buffers`` reported ``Removed 21 buffers`` for the 20 names it was given, with no warning that any of them
could not be removed. The cause of the extra count was not found.

Smaller items
-------------

- The floorplan and scan check's ``routing_layers`` item read the Metal1 pin-access wires of a routed database as
  routing. It now accepts Metal1 wires on signal nets and fails any signal wire above Metal5, while the routing
  layers set for the router must still be Metal2 to Metal5. The new case ``floorplan_signal_on_topmetal1`` draws
  20 um of TopMetal1 on one net and fails that item alone. A placed database with 2 um of Metal1 on one net passes
  it, and the check before this change failed it.
- The control mutant 93 is studied in ``doc/verification.rst``. ``tests/cases/mutant93/run.sh`` shows that no
  output can observe it (PASS in 28 s), and the same check fails when the reset is taken off ``stage4_valid``.

Metal1 rail current
-------------------

The seventh pass's grid maps put the VDD rails at 84.2% of the 125 C limit, at short rail segments beside gated
clock buffers. The sign-off ir run writes one current for each resistor of its network, but leaves out the
connections between each cell's supply terminal and the rail nodes under it. ``scripts/rail_current_study.tcl``
runs the same solver on a stage database with its network written out, and ``scripts/rail_current_study.py``
reads it. The study gives every net a toggle rate of 0.2, about four times the workload's power (278 mW at the
typical corner), since it compares placements, not workloads. Run with the scripts of ``eb987bb`` on this pass's tree database (``make cts`` at ``7cf3d49``):

.. code-block:: text

   standard cell terminals: 56198, 47804 tied to more than one rail node
   standard cells draw 175.9 mA and pass 287.6 mA from one rail node to another through their terminals
   largest standard cell currents:
     clkbuf_4_10_0_u_completion_merge/stage4_clk/VDD   57.4 uA at 903.6000 1213.8870
     clkbuf_4_10_0_u_link_ho/port_clk/VDD              54.8 uA at 903.6000 849.9920

The solver ties each terminal to every rail node under the cell's pin through a fixed 1 mohm connection, so the
rail under a cell is shorted and the current along a row runs through the cells. The short rail pieces between two
cells' terminals carry all of it, which is why the peaks sit on segments of 0.01 to 0.3 um. The current itself comes
mostly from the clock tree's buffers, which draw the most of any cell and take it along one rail from the nearest
via stack. Moving every clock tree buffer over the nearest VDD strap of TopMetal1 and legalizing
changed the Metal1 segments over the bar (61.6 uA, which is 70% of the 125 C limit of a 0.44 um
rail at 1.25 times) as follows:

.. list-table:: Study at four times the workload's power, tree database
   :header-rows: 1

   * - Placement
     - VDD segments over the bar, worst
     - VSS segments over the bar, worst
     - Setup slow / hold fast (placement parasitics)
   * - as built
     - 35, 97.5 uA
     - 11, 89.5 uA
     - -0.290 / +0.081 ns
   * - clock buffers over VDD straps (``STUDY_MOVE=1``)
     - 3, 86.9 uA
     - 18, 71.6 uA
     - -0.265 / +0.077 ns
   * - clock buffers over the nearest strap of either rail (``STUDY_MOVE=2``)
     - 15, 72.2 uA
     - 17, 80.0 uA
     - -0.265 / +0.074 ns

Over VDD straps the move relieves VDD but loads VSS, whose straps lie 12.5 um from each VDD strap, and over either
rail's straps it helps neither enough. Neither move is in the flow. How much of a peak is the buffers' own current and
how much is current that the solver passes through the cells' terminal links was not separated.

A grid with twice the stacks was tried in the same study: TopMetal1 straps of 2.5 um at 12.5 um for each rail, the
same share of TopMetal1, built from the scan database to the tree in a folder of its own (``pdn.tcl`` changed
there only, not committed):

.. list-table:: Study at four times the workload's power, tree database of each grid
   :header-rows: 1

   * - Grid
     - VDD segments over the bar, worst
     - VSS segments over the bar, worst
     - Tree stage setup slow / hold slow
   * - 5 um at 25 um for each rail (eighth pass)
     - 35, 97.5 uA
     - 11, 89.5 uA
     - -0.329 / +0.107 ns
   * - 2.5 um at 12.5 um for each rail
     - 4, 86.4 uA
     - 0, 60.9 uA
     - -0.519 / +0.072 ns

The denser grid takes most rail segments under the bar, at a cost of 0.19 ns of setup at the tree stage, and its
power grid stage left 96 places on VDD at x 190.79 to 192.00 um without a Metal1 to TopMetal1 via (PDN-0110),
which a flow change would have to mend. It was not taken further than the tree, so it is not judged by the grid
maps or the rail solve, and it is not in the flow.

Build
-----

The build is a clone of ``7cf3d49`` into an empty folder under ``/var/cache/marquee/r12``, placed beside the lock so
that sign-off compares it, with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` with
no other overrides. Every stage up to the tree database read the same as the seventh pass's, since none of their
inputs changed.

.. list-table:: Stage figures of the build, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Seventh pass
     - Eighth pass
   * - clock tree
     - -0.329
     - -0.329
   * - global route, written
     - -0.390, hold +0.059
     - +0.004, hold +0.098
   * - detailed route and antenna rounds
     - 0 markers, 1 net over the antenna ratio
     - 0 markers, 1 net over the antenna ratio
   * - final, on the flow's extraction
     - -0.080, hold -0.005
     - +0.140, hold +0.037

The first whole sign-off of this build, on the ECO stage of ``7cf3d49`` (5 clock pins split, 1 antenna net), read
every timing item passing, so the pending setup row had nothing under it, and one capacitance miss:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 199 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_splitter/parent_set_id[8]_reg/Q 631.7 fF (at most 600)
   FAIL  slack        39 of 40 items passed, 206 s
           fail pending/*: nothing fails under the pending row marquee_ios:slack: remove the row

The flop is an ``sdfrbpq_2``, the largest scan flop with a reset, driving 14 loads. The ECO stage sizes the driver
of a pin over its limit, and where none is larger it buffered only load pins, so it left this output as it was. It
now puts a ``buf_8`` beside such a driver for all of its loads (``1d40825``). A trial of the new ECO stage on the
same final database converged in four routing rounds, each of which buffered one new antenna pin, and ended with
0 markers, 0 antenna nets, no pin over its limit and the same slack (+0.140 ns slow, hold +0.037 ns fast). The first
sign-off was stopped during its DRC, after LVS had passed (13 of 13), and the build's ECO stage and sign-off were run
again at ``1d40825``, which changes only the ECO stage and the pending rows.

Sign-off
--------

At ``1d40825`` the build's ECO stage buffered the 14 loads of ``u_splitter/parent_set_id[8]_reg/Q``, split the
one slow clock leaf (4 buffers), buffered two antenna pins over four routing rounds, and ended with 0 markers and
0 antenna nets. One whole ``make signoff SIGNOFF_FLAGS=--record`` then ran on the ECO build, the Makefile's default,
with no other overrides (``runs/signoff_pass8_excerpt.txt``, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  lvs          13 of 13 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 2386 s
   SIGNOFF PASS marquee_ios: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Seventh pass against eighth pass, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Eighth pass
   * - setup, slow corner
     - -0.053 ns (2 endpoints)
     - +0.140 ns
   * - hold, fast corner
     - +0.009 ns
     - +0.039 ns
   * - electrical
     - every pin within its limits
     - every pin within its limits
   * - power, typical corner, saturation window
     - 73.94 mW
     - 74.01 mW
   * - static drop
     - 0.513%
     - 0.518%
   * - clock pin slew at typical, port register skew
     - 101.8 ps, 0.468 ns
     - 89.8 ps, 0.473 ns
   * - cell area, wire length
     - 1,243,010 um2, 5.533 m
     - 1,245,419 um2, 5.536 m
   * - router markers, DRC, LVS
     - 0, 0, 13 of 13
     - 0, 0, 13 of 13

On that verdict, ``signoff run signoff/marquee_ios.toml --release`` ran on the same ECO build with its own output
folder (``runs/signoff_release_1_1_excerpt.txt``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marquee_ios: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

On the ECO database of the release clone:

- The floorplan and scan check reads 13 passed, 0 failed, 0 open, ``routing_layers`` included.
- The scan shift simulation of its netlist passes 16 of 16 chains, and its bad case (``scan_sim_cut_link``) fails on
  chain 7 alone.
- The four-state reset run passes (1,539 cycles, no control output X or Z), and its bad case fails.
- ``make views views-check`` reads 27 passed, 0 failed (:doc:`views`).
- ``make grid-maps`` at 1.25 times the saturation window's power fails on the Metal1 VDD rails
  (``runs/grid_maps_pass8.txt``):

.. code-block:: text

   Metal1     wire   404424   1.00 mA/um   0.250 mA/um   0.1722 mA/um   68.9%  1248.1 1678.3 ok     (VSS)
   FAIL em VDD Metal1: 6 over 70% of the DC limit at 125 C, worst 86.9% at 918.3 737.1

Every other layer and via is under 22%, and the static drop at 1.25 times is 0.65% (VDD) and 0.59% (VSS) against 2%.
The ir run's current file puts the VDD peak on a piece of 0.26 um between two cells' terminals at (918.3, 737.1),
carrying 76.35 uA, while the rail on either side of it carries 0.19 and 0.35 uA and no cell there draws more than
11 uA (``clkbuf_0_u_completion_merge/stage3_clk``, 13.2 uW). These pieces are the solver's terminal links at work
(see *Metal1 rail current*), not the current of the rail. ``make rail-bound`` solves each rail span between two via
stacks as a line with the cells' currents drawn along it and the solve's voltages at its ends
(``runs/rail_bound_pass8.txt``):

.. code-block:: text

   VDD: worst span 988.77 to 1013.91 um at y 1855.98: cells 46.56 uA, end to end 56.01 uA, peak 103.13 uA at 1.25 times, 0.2344 mA/um, 93.9% of the 125 C limit
   VSS: worst span 1126.28 to 1151.30 um at y 1421.28: cells 59.91 uA, end to end 78.80 uA, peak 130.31 uA at 1.25 times, 0.2962 mA/um, 118.6% of the 125 C limit
   FAIL rail VDD: 4 spans over 70% of the 125 C limit, worst 93.9% at 988.77 to 1013.91 um, y 1855.98
   FAIL rail VSS: 1 spans over 70% of the 125 C limit, worst 118.6% at 1126.28 to 1151.30 um, y 1421.28

Without the current from stack to stack, the worst spans read 79.3% (VDD) and 83.7% (VSS). The end-to-end term
takes the rail voltage at each stack from the nearest cell terminal, so it is an estimate. Both readings put some
rail spans over 70% of the 125 C limit, so the grid misses the target, and ``em_temperature`` stays open in
``signoff/pending``.

Not done
--------

- The Metal1 rails at 125 C: the grid change that the target asks for (more Metal1 to TopMetal1 stacks, or wider
  rails) was not made, since a whole build and sign-off take about three hours. The study of straps at 12.5 um for
  each rail points that way. The clock buffer moves of the study
  traded VDD against VSS and are not in the flow.
- The flow stages of the release build were made at ``7cf3d49`` and its ECO stage and sign-off at ``1d40825``. The
  two commits differ in ``flow/eco.tcl`` alone among the flow's inputs, so the stage databases are those that
  ``1d40825`` makes, but the build was not run from one commit from end to end.
- The cause of ``Removed 21 buffers`` for 20 names was not found.
- The damaged-view cases were not run again on the release views.
- ``make test`` passed (4 of 4 steps) in the working checkout at ``6b1361b``; the commits after it change records,
  documents and the pending rows only.
