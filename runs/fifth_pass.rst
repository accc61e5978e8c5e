Third pass ECO and fifth pass: sign-off's via resistance, slow clock leaves, repair margins
========================================================================================

The third pass's whole sign-off run (:doc:`third_pass`) left setup (-1.224 ns at the slow corner), slew and
capacitance limits, and 105 clock pins over 150 ps at the typical corner. This record holds the two runs made
against them: the ECO stage on the third pass's final database, and a fifth pass from the third pass's clock
tree with the same fixes moved into global route. (The fourth pass, with a placement density of 0.50 and a
tree without its spacing rule, was stopped after global route once the third pass's routing came out clean; its
figures are in the runs table.)

ECO on the third pass, stopped
------------------------------

``make BUILD=build/be/pass3 ECO_SPEF_DIR=build/signoff/pass3/parasitics -o build/be/pass3/final.odb eco`` with
``flow/eco.tcl`` at ``6b1241d`` (8 threads) timed the final database on sign-off's own SPEFs for the slow, typical
and fast corners, with the flow SDC::

    slow  setup worst   -1.307  total    -73.077
    slow  hold  worst    0.049  total      0.000
    fast  hold  worst    0.021  total      0.000

It then split the slow clock leaves, repaired slew and capacitance, setup and hold::

    clock pins over 0.16 ns (slow): 161 on 46 nets, nets split: 46, leaf buffers: 169
    RSZ-0034 Found 84 slew violations.  RSZ-0035 Found 37 fanout violations.  RSZ-0036 Found 116 capacitance violations.
    RSZ-0039 Resized 35 instances.  RSZ-0038 Inserted 78 buffers in 230 nets.
    repair_timing -setup:   WNS -1.307 -> +0.047, 143 cells sized up, pins swapped on 25
    repair_timing -hold:    110 hold buffers, worst hold +0.100
    cells changed: 357 added, nets to route again: 979

The setup figure after repair holds for sized cells on sign-off's parasitics, but the new nets were timed on
wire-load models (``EST-0027 no estimated parasitics``), since the run had no estimate to fall back on. The
detailed route of the 979 nets, which the router runs over the whole die, went::

    Number of violations = 9873, 2368, 2232, 98, 48, 45, 42, 42, 24, 24, 22   (10 iterations, the cap)
    antenna round 1: ANT-0002 Found 40 net violations, GRT-0015 Inserted 68 diodes
    Number of violations = 2143, 217, 167, 50, 43, 43, 42, 42                   (stopped)

After 98 minutes, with 42 markers held from one iteration to the next and two more antenna rounds ahead, the
run was stopped so that the fifth pass could have the cores; it wrote no database. What it showed: sizing alone
took the setup paths to +0.047 ns on sign-off's parasitics, and 357 new cells at once are more than the router
mends in an ECO on this die.

That run made its leaf buffers by odb calls. The fifth pass's first global route did the same and stopped at
its first repair with ``EST-0104 inconsistent parasitics state``, since the resizer had no parasitics for the new
nets. The split now
inserts each buffer through the resizer (``rsz::insert_buffer_before_loads_cmd``, the command that
``insert_buffer`` uses for two or more loads), after a first ``detailed_placement`` that sets up the placer's grid;
without it the resizer's legalization stopped OpenROAD with a floating point exception in
``dpl::Opendp::pointOffMacro``.

Fifth pass
----------

The fifth pass starts from the third pass's clock-tree database (``build/be/pass5``, ``make BUILD=build/be/pass5
-o build/be/pass5/cts.odb final`` at ``aa63e42``, 8 threads) and carries three changes into global route:

- Each cut layer gets the technology LEF's resistance (``set_cut_resistance_from_lef`` in ``load_parasitics``):
  20 ohm for Via1 to Via4, where the platform's RC file had set 2 ohm, which also went into the database and the
  flow's own extraction. Sign-off extracts with the LEF's values.
- ``split_slow_clock_leaves 0.14`` right after the first global route, on its parasitics, then legalization and
  an incremental route of the changed nets.
- ``repair_design -slew_margin 15 -cap_margin 15``, since sign-off takes 1.12 times the nominal capacitance at the
  slow corner.

Global route (0 overflow on every layer, 6.74 m of wire)::

    before repair          slow setup -1.562 (TNS -56.429)   hold slow -0.053   fast -0.263
    clock pins over 0.14 ns (slow): 257 on 72 nets, nets split: 72, leaf buffers: 281
    clock pins over 0.14 ns (slow) after the split: 20
    repair_design          RSZ-0034 Found 81 slew violations, RSZ-0036 Found 77 capacitance violations,
                           RSZ-0038 Inserted 128 buffers in 147 nets
    after first repair     slow setup -0.046 (TNS -0.046)    hold slow +0.185   fast +0.053
    after second repair    slow setup -0.056 (TNS -0.062)    hold slow +0.185   fast +0.042
    Design area 2755557 um^2 55% utilization.

Before repair the pass reads 0.37 ns worse than the third pass (-1.188 ns), which is the 20 ohm vias. The worst
path after repair is still the ring bridge's bounded path through ``_45184_`` (``sg13g2_nor2_1`` on 155 fF, a
1.96 ns edge) and a chain of six ``sg13g2_buf_1`` placement buffers; repair at global route does not size that
gate up.

Detailed routing stopped after its 12th iteration with 32 markers, four times the third pass's count, at three
spots of the middle channel (near (1039, 1170), (1037, 1200) and (945, 2183)); the 281 leaf buffers and 128
repair buffers sit in the channel's crowded rows::

    Number of violations = 46318, 23153, 21429, 1615, 508, 332, 163, 80, 63, 58, 40, 32, 32
    antenna round 1: ANT-0002 Found 94 net violations, GRT-0015 Inserted 177 diodes ... 18 markers
    antenna round 2: ANT-0002 Found 9 net violations, GRT-0015 Inserted 15 diodes ... 33 markers
    round 3: ANT-0002 Found 0 net violations
    router markers: 25

The final stage's own extraction, now with the LEF's via resistance, read slow setup -0.672 ns (TNS -8.070),
hold +0.235 ns slow and +0.046 ns fast (third pass: -0.601 ns with 2 ohm vias).

Sign-off of the fifth pass, without DRC
---------------------------------------

``signoff run signoff/marquee_ios.toml --only lock,design,size,structure,placement,antenna,equiv,crossings,grid,
parasitics,electrical,corners,slack,exceptions,clocks,constrained,gatesim,sdc,macros,power,routing,ir,lvs,rtl -j 14
-D build=build/be/pass5 --out build/signoff/pass5`` at ``a41624e``. DRC (54 minutes in the third pass's run),
bench, coverage and mutants were left out for time; the RTL and the bench are those of the third pass's run.
Against the third pass's whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass
     - Fifth pass
   * - setup, func, slow corner (ns)
     - -1.224 (TNS -31.95, 191 endpoints)
     - -1.310 (TNS -41.15, 216 endpoints)
   * - clock pins over 150 ps at the typical corner
     - 105 (386 ps worst)
     - 1 (150.17 ps, ``u_volume_lookup/lookup_index[1]_reg/CLK``)
   * - pins over Liberty's slew, slow corner
     - 125 (3.618 ns worst)
     - 82 (3.847 ns at ``u_extent_lookup/extent1_physical[5]_reg/D``)
   * - pins over 300 fF, slow corner
     - 107 (463.5 fF worst)
     - 77 (560.8 fF at ``u_bist_controller/test_address[5]_reg/Q``)
   * - SRAM data pins over the typical corner's slew limit
     - 5 (0.709 ns worst)
     - 1 (0.680 ns at ``u_volume_table/u_sram/A_DIN[28]``)
   * - routing rule violations (sign-off's check)
     - 0
     - 6, Metal2 spacing between ``clknet_0_u_live_maps/map_group[24].child_clk`` and ``_35388_``, ``_35390_`` at
       (1039.8, 1200.3)
   * - crossings
     - fail (entry named the wrong register)
     - pass, 6 of 6

The run's verdict lines are in ``runs/signoff_pass5_excerpt.txt`` (the third pass's in
``runs/signoff_pass3_excerpt.txt``), and ``runs/layout_pass5.png`` is the fifth pass's final database, drawn by
``make picture BUILD=build/be/pass5``. Passed as in the third pass: lock, design, size, structure, placement, antenna, equiv, grid, parasitics, corners,
exceptions, constrained, gatesim (20 of 20), sdc, macros, power (31.53 mW), ir, lvs (13 of 13) and rtl; hold
+0.070 ns at every corner. Verdict: ``SIGNOFF FAIL`` (20 passed; failed: routing; open: slack, clocks, electrical;
not run: bench, coverage, mutants, drc and the project-level checks).

The leaf split did what it was for. Repair with 15% in hand at global route took off about a third of the
electrical misses but left the worst ones, on long nets such as the BIST controller's test address to the
twelve SRAMs, which read much heavier extracted than on global-route parasitics. Setup is 87 ps worse: the
worst path is the same ring bridge path, and the 20 ohm vias that sign-off has always counted now enter the
flow's repair too, which still does not size up ``_45184_``. On sign-off's parasitics, sizing alone took that
path and the rest to +0.047 ns in the stopped ECO above, so the next step is the ECO stage, now limited to
sizing, pin swaps and hold cells with 0.03 ns in hand, on this pass's database with the parasitics of this run.
