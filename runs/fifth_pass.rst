Third pass ECO and fifth pass: sign-off's via resistance, slow clock leaves, repair margins
========================================================================================

The third pass's whole sign-off run (:doc:`third_pass`) left setup (-1.224 ns at the slow corner), slew and
capacitance limits, and 105 clock pins over 150 ps at the typical corner. This record holds the two runs made
against them: the ECO stage on the third pass's final database, and a fifth pass from the third pass's clock
tree with the same fixes moved into global route. (The fourth pass, with a placement density of 0.50 and a
tree without its spacing rule, was stopped at global route once the third pass's routing came out clean; its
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

After 90 minutes, with 42 markers held from one iteration to the next and two more antenna rounds ahead, the
run was stopped so that the fifth pass could have the cores; it wrote no database. What it showed: sizing alone
took the setup paths to +0.047 ns on sign-off's parasitics, and 357 new cells at once are more than the router
mends in an ECO on this die.

The same run found the leaf buffers made by odb calls left the resizer without parasitics for their nets, and
at global route such buffers stopped repair with ``EST-0104 inconsistent parasitics state``. The split now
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
