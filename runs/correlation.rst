Setup correlation of the fifth pass: flow against sign-off
==========================================================

The fifth pass read worst setup -0.056 ns at global route after repair (parasitics estimated from the global
routes), -0.672 ns in the final stage's own extraction and -1.310 ns in sign-off, all at the slow corner on the
same design. This record times sign-off's 20 worst setup endpoints and its 10 worst slew and capacitance pins in
each of those settings, finds the cause of each difference stage by stage, and gives the flow changes that close
them. The repair at global route worked on figures that were 0.5 to 1.7 ns optimistic on exactly these paths.

Databases and sessions
----------------------

The databases are the fifth pass's (``build/be/pass5/groute.odb`` and ``final.odb``, built at ``aa63e42``) and
sign-off's run on that final database (``build/signoff/pass5``, at ``a41624e``, slow corner of the func mode).
Every session was one OpenROAD at 4 threads, with ``flow/`` and ``constraints/`` as at ``aa63e42`` and
``TIMING_CORNERS="slow fast"``, as in the fifth pass. The scripts are ``scripts/correlate_*.tcl``, and
``scripts/correlate_table.py`` and ``scripts/correlate_layers.py`` build the tables below from their output
(``/var/cache/marquee/corr/out2``).

.. list-table::
   :header-rows: 1

   * - Session (label)
     - Script and settings
     - Worst setup, slow (ns)
   * - ``flow_groute``
     - ``correlate_groute.tcl``: ``load_stage groute.odb``, ``estimate_parasitics -global_routing``, flow SDC
     - -0.056
   * - ``flow_final``
     - ``correlate_final.tcl``: ``load_stage final.odb``, ``extract_both_corners``, flow SDC again
     - -0.672
   * - ``signoff_replica``
     - ``correlate_signoff.tcl``: sign-off's Liberty list, one corner, sign-off's slow SPEF, func SDC, read and set
       in sign-off's order (``CORRELATE_SPEF``, ``CORRELATE_SDC``)
     - -1.310
   * - ``so_unscaled``, ``so_unscaled_flowsdc``, ``flowlibs_unscaled_flowsdc``, ``flowlibs2_unscaled_flowsdc``
     - ``correlate_signoff.tcl`` stepping from sign-off's setting to the flow's, one change at a time: the flow's
       SPEF, the flow SDC, the flow's Liberty (``CORRELATE_LIBS=flow``), both corners in one session
     - -0.587, -0.587, -0.672, -0.672
   * - ``groute_trial``, ``final_trial``
     - ``flow_groute`` and ``flow_final`` with the changes proposed below (``CORRELATE_FIX`` naming
       ``correlate_trial_groute.tcl`` or ``correlate_trial_final.tcl``, and the platform's stdcell Liberty in
       ``STDCELL_SLOW_LIB`` and ``STDCELL_FAST_LIB``)
     - -1.554, -1.310
   * - ``nets_groute``, ``nets_final``
     - ``correlate_nets.tcl``: every signal net's load and its length by layer, on the estimate and on the
       flow's SPEF
     - (nets only)

To rebuild the tables, run from a folder that holds ``flow/`` and ``constraints/`` of ``aa63e42`` and a
``build`` link, in the make flow's environment, with ``REPO`` naming this checkout, for example::

    export FLOW_DIR=$PWD/flow TIMING_CORNERS="slow fast" THREADS=4 CORRELATE_OUT=/var/cache/marquee/corr/out2
    export RESULTS=/var/cache/marquee/corr/results REPORTS=/var/cache/marquee/corr/reports
    run() { env CORRELATE_LABEL=$2 "${@:3}" openroad -threads 4 -no_init -no_splash -exit $REPO/scripts/$1; }
    run correlate_signoff.tcl signoff_replica CORRELATE_SPEF=build/signoff/pass5/parasitics/slow_1p08V_125C.spef \
        CORRELATE_SDC=constraints/marquee_ios_func.sdc
    run correlate_groute.tcl flow_groute
    run correlate_final.tcl flow_final
    run correlate_signoff.tcl so_unscaled CORRELATE_SPEF=build/be/pass5/final.spef CORRELATE_SDC=constraints/marquee_ios_func.sdc
    run correlate_signoff.tcl so_unscaled_flowsdc CORRELATE_SPEF=build/be/pass5/final.spef CORRELATE_SDC=constraints/marquee_ios_flow.sdc
    run correlate_signoff.tcl flowlibs_unscaled_flowsdc CORRELATE_SPEF=build/be/pass5/final.spef \
        CORRELATE_SDC=constraints/marquee_ios_flow.sdc CORRELATE_LIBS=flow
    run correlate_signoff.tcl flowlibs2_unscaled_flowsdc CORRELATE_SPEF=build/be/pass5/final.spef \
        CORRELATE_SDC=constraints/marquee_ios_flow.sdc CORRELATE_LIBS=flow CORRELATE_CORNERS="slow fast"
    platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
    libs="STDCELL_SLOW_LIB=$platform/sg13g2_stdcell_slow_1p08V_125C.lib STDCELL_FAST_LIB=$platform/sg13g2_stdcell_fast_1p32V_m40C.lib"
    run correlate_groute.tcl groute_trial CORRELATE_FIX=$REPO/scripts/correlate_trial_groute.tcl $libs
    run correlate_final.tcl final_trial CORRELATE_FIX=$REPO/scripts/correlate_trial_final.tcl $libs
    run correlate_nets.tcl nets_groute CORRELATE_STAGE=groute CORRELATE_ODB=build/be/pass5/groute.odb
    run correlate_nets.tcl nets_final CORRELATE_STAGE=final CORRELATE_ODB=build/be/pass5/final.odb \
        CORRELATE_SPEF=build/be/pass5/final.spef
    python3 $REPO/scripts/correlate_table.py $CORRELATE_OUT
    python3 $REPO/scripts/correlate_layers.py $CORRELATE_OUT build/be/pass5/final.spef

Each session takes one to two minutes. The replica matches sign-off's ``setup.rpt`` on all 20 endpoints to the
last digit (``-1.3103`` at ``response_data_read_data[3]``), so no setting of sign-off's session was left out. The flow sessions match the
fifth pass's own reports (``groute_timing.txt`` -0.056, ``final_timing.txt`` -0.672).

Paths
-----

Slacks are each session's worst at the endpoint, in ns. The last three columns give the causes on sign-off's
own path: what the slow corner's capacitance scale costs, what sign-off's stdcell Liberty gives back against the
flow's, and the largest load change from the global-route estimate to the extraction (driver pin, load in fF).

.. list-table::
   :header-rows: 1

   * - Rank
     - Endpoint
     - Sign-off
     - Global route
     - Final
     - Sign-off minus final
     - C x1.12
     - Liberty
     - Largest estimate miss
   * - 1
     - ``u_ring_bridge/response_data_read_data[3]_reg/D``
     - -1.310
     - +0.192
     - -0.672
     - -0.638
     - -0.723
     - +0.085
     - ``_49377_/X`` 158 to 284
   * - 2
     - ``response_data_read_data[31]``
     - -1.229
     - +0.425
     - -0.620
     - -0.609
     - -0.694
     - +0.085
     - ``_45453_/Y`` 172 to 328
   * - 3
     - ``response_data_read_data[30]``
     - -1.169
     - +0.578
     - -0.521
     - -0.648
     - -0.722
     - +0.074
     - ``_45184_/Y`` 154 to 180
   * - 4
     - ``response_data_read_data[13]``
     - -1.003
     - +0.109
     - -0.472
     - -0.531
     - -0.621
     - +0.089
     - ``_45184_/Y`` 154 to 180
   * - 5
     - ``u_splitter/entry[0].lba0[28]_reg/D``
     - -0.915
     - +0.326
     - -0.514
     - -0.401
     - -0.630
     - +0.229
     - ``place23284/X`` 179 to 276
   * - 6
     - ``u_splitter/entry[1].lba0[28]_reg/D``
     - -0.900
     - +0.336
     - -0.501
     - -0.399
     - -0.629
     - +0.229
     - ``place23284/X`` 179 to 276
   * - 7
     - ``response_data_read_data[28]``
     - -0.893
     - +0.652
     - -0.282
     - -0.610
     - -0.685
     - +0.074
     - ``_45184_/Y`` 154 to 180
   * - 8
     - ``u_splitter/entry[2].lba0[28]_reg/D``
     - -0.872
     - +0.348
     - -0.476
     - -0.396
     - -0.626
     - +0.229
     - ``place23284/X`` 179 to 276
   * - 9
     - ``response_data_read_data[5]``
     - -0.870
     - +0.253
     - -0.240
     - -0.630
     - -0.699
     - +0.070
     - ``_45184_/Y`` 154 to 180
   * - 10
     - ``response_data_read_data[19]``
     - -0.836
     - +0.259
     - -0.293
     - -0.543
     - -0.629
     - +0.086
     - ``_45184_/Y`` 154 to 180
   * - 11
     - ``response_data_read_data[11]``
     - -0.763
     - +0.486
     - -0.132
     - -0.631
     - -0.698
     - +0.067
     - ``_45184_/Y`` 154 to 180
   * - 12
     - ``response_data_read_data[6]``
     - -0.736
     - +0.294
     - -0.156
     - -0.580
     - -0.659
     - +0.079
     - ``_45184_/Y`` 154 to 180
   * - 13
     - ``response_data_read_data[10]``
     - -0.711
     - +0.198
     - -0.079
     - -0.632
     - -0.700
     - +0.068
     - ``_45184_/Y`` 154 to 180
   * - 14
     - ``u_splitter/child_lba[28]_reg/D``
     - -0.689
     - +0.487
     - -0.271
     - -0.419
     - -0.614
     - +0.195
     - ``place23284/X`` 179 to 276
   * - 15
     - ``response_data_read_data[26]``
     - -0.672
     - +0.385
     - -0.120
     - -0.552
     - -0.633
     - +0.081
     - ``_45184_/Y`` 154 to 180
   * - 16
     - ``response_data_read_data[15]``
     - -0.623
     - +0.389
     - -0.118
     - -0.505
     - -0.597
     - +0.092
     - ``_45184_/Y`` 154 to 180
   * - 17
     - ``response_data_read_data[2]``
     - -0.609
     - +0.536
     - -0.067
     - -0.542
     - -0.627
     - +0.085
     - ``_45184_/Y`` 154 to 180
   * - 18
     - ``u_registers/g_table[13].u_target_gate/u_cell/GATE``
     - -0.593
     - +0.895
     - +0.009
     - -0.602
     - -0.711
     - +0.110
     - ``_84909_/Y`` 125 to 190
   * - 19
     - ``response_data_read_data[27]``
     - -0.583
     - +0.391
     - -0.041
     - -0.541
     - -0.623
     - +0.081
     - ``_45184_/Y`` 154 to 180
   * - 20
     - ``u_write_steering/out_d_id[11]_reg/D``
     - -0.578
     - -0.056
     - -0.426
     - -0.152
     - -0.315
     - +0.163
     - ``place25888/X`` 112 to 178

The ring bridge's endpoints are all ``u_ring_bridge/response_data_read_data[*]_reg/D``, launched by
``u_ring_bridge/request_data_address[1]_reg`` on ring_clk under the ``set_max_delay -ignore_clock_latency``
bound. They and endpoint 18 start at time 0 with no clock latency and end at 8.51 ns less the setup time, alike
in every session, so for them the whole gap lies in the data path. The other steps between the flow's final
setting and sign-off's changed no slack on any of the 20 paths by as much as 1 ps: the flow's own session
against sign-off's settings (propagated clocks, on-chip variation, gated clock and recovery checks, SPEF read
before and after the SDC) with both corners, one corner against two, and the func SDC's case analysis against
the flow SDC.

Causes, largest first
---------------------

**Estimate against extraction, 0.28 to 1.10 ns (0.71 on average), global route to final.** On sign-off's paths
the cell delays grow by 0.08 to 1.21 ns, nearly all at drivers of long nets whose extracted load is far above the
estimate. These nets detour around the macro rows and run mostly on Metal5. For example the net of
``_49377_/X`` (``_10602_``) spans 364 um between its pins, is routed over 1,366 um (63% on Metal5, 1,418 um in
the global route) and loads 155 fF in the estimate against 281 fF extracted, 182 fF of it coupling, 50 fF to a
single neighbour (``net24670``). The platform's RC file gives Metal5 8.57E-05 pF/um, while the extraction gives
0.157 fF/um at the median of the 550 nets over 300 um that run at least 90% on Metal5 (0.103 at the 10th
percentile, 0.230 at the 90th, where the worst paths' nets lie)::

    Metal5 share   nets  length um  estimate fF  extracted fF  ratio  routed/global length
    0.00-0.01     52630    3043439       623110        532283   0.85                 0.752
    0.50-0.75       376     285473        34351         53194   1.55                 0.942
    0.75-1.00       880     564265        52615         91717   1.74                 0.972

Short nets go the other way: their global routes are a third longer than the detailed routes, so the estimate
counts 17% more load than the extraction. The estimate's wire resistance is also too high: the RC file's
2.54, 1.54, 0.63 and 0.68 ohm/um for Metal2 to Metal5 against 0.44 ohm/um on every layer (and 20 ohm a via) in
the extraction. That makes the clock latencies late in the estimate, most on long leaf nets: the splitter paths
launch 0.61 ns later and capture 0.29 ns later than on the extraction (the leaf of
``clkbuf_4_4__f_u_extent_lookup/stage6_clk`` alone reads 0.345 ns of wire delay against 0.130 ns), and
``out_d_id[11]`` 0.36 and 0.38 ns later.

**Capacitance scale at the slow corner, 0.60 to 0.72 ns (0.32 on endpoint 20), final to sign-off.** Sign-off's
three SPEFs come from one extraction with the same rules file and the same 20 ohm vias as the flow's, and their
bodies are identical to the flow's ``build/be/pass5/final.spef``. Only the header differs::

    build/be/pass5/final.spef                               *C_UNIT 1 PF
    build/signoff/pass5/parasitics/slow_1p08V_125C.spef     *C_UNIT 1.12 PF
    build/signoff/pass5/parasitics/fast_1p32V_m40C.spef     *C_UNIT 0.88 PF

``extract_both_corners`` reads its SPEF at every corner as written, so the flow times the slow corner on 0.89
times sign-off's capacitance. On endpoint 1 ``_45184_/Y`` sees 180 fF against 200 fF and ``_49377_/X`` 284 fF
against 317 fF. Endpoint 20 loses less because its capture clock slows as well (0.132 ns later).

**Stdcell Liberty, 0.07 to 0.23 ns in the flow's disfavour.** The flow reads the PDK's
``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.4), sign-off the platform's copy under
``$FLOW_HOME/platforms/ihp-sg13g2/lib`` (revision 0.1.3). Their delay tables differ by at most 5 ps, but 0.1.4
gives each input a capacitance range, whose upper end the timer takes for setup, for example on
``sg13g2_buf_1/A``::

    0.1.3   rise_capacitance_range (0.00214982, 0.00214982);
    0.1.4   rise_capacitance_range (0.00196024, 0.00228989);

The flow's loads are therefore about 6% higher at every input pin. The SRAM views are the same files in both.

**Flow SDC, no effect on these paths.** The flow SDC bounds ``test_mode`` and ``scan_en`` with
``set_max_delay 8.51`` and no ``-to``, so every antenna diode on the scan enable tree is an endpoint in the flow
and none in sign-off's func mode::

    Startpoint: scan_en (input port)
    Endpoint: ANTENNA_313/A (internal path endpoint)
                                 -0.161   slack (VIOLATED)

Five such diodes stand in the final stage's endpoint list (``final_setup_ends.txt``) at -0.12 to -0.16 ns, and
repair works on them for nothing.

**No difference.** The extraction rules (the flow's ``rcx_patterns.rules`` and the PDK's
``IHP_rcx_patterns.rules`` are the same file) and the via resistance are the same, as the identical SPEF bodies
show. Derates (0.95 and 1.05 on cells and nets), uncertainty (0.26 ns) and the ``-ignore_clock_latency`` bounds
come from the shared SDC in both modes, and the SRAM views are the same files. Timing both corners in one
session moved none of the 20 paths.

Slew and capacitance
--------------------

Sign-off's 10 worst slew pins read 1.64 to 2.76 ns in the estimate (7 of them under the 2.13 ns that
``repair_design -slew_margin 15`` aims at below Liberty's 2.507 ns) and 3.52 to 3.85 ns in sign-off. Its 10
worst capacitance pins read 193 to 337 fF in the estimate (7 of them under the 255 fF that the 15% margin aims
at below 300 fF) and 386 to 561 fF in sign-off. The margin covers the slow corner's scale but not the
estimate's misses, which reach twice the load.

.. list-table::
   :header-rows: 1

   * - Pin
     - Global route
     - Trial estimate
     - Final
     - Sign-off
   * - ``u_extent_lookup/extent1_physical[5]_reg/D`` slew (ns)
     - 1.956
     - 3.644
     - 3.441
     - 3.847
   * - ``u_extent_lookup/extent0_mirror[1]_reg/D`` slew (ns)
     - 2.764
     - 3.673
     - 3.273
     - 3.650
   * - ``u_parent_table_hi_bist/bist_address[5]_reg/D`` slew (ns)
     - 1.664
     - 3.426
     - 3.186
     - 3.551
   * - ``u_bist_controller/test_address[5]_reg/Q`` load (fF)
     - 258.9
     - 543.4
     - 502.9
     - 560.8
   * - ``_76978_/Y`` load (fF)
     - 205.0
     - 392.4
     - 369.0
     - 412.7
   * - ``_48340_/X`` load (fF)
     - 192.9
     - 387.1
     - 345.7
     - 386.5

``correlate_table.py`` lists all 20 pins.

Fixes for the flow
------------------

1. Annotate each corner with sign-off's capacitance scale in ``extract_both_corners``. With the procedure of
   ``scripts/correlate_trial_final.tcl`` and fix 2 the final stage reads -1.310 ns and every one of the 20 paths
   to within 1 ps of sign-off::

       write_spef $spef
       foreach corner [timing_corners] {
           set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
           set scaled [file rootname $spef]_$corner.spef
           exec sed [format {s/^\*C_UNIT 1 PF$/*C_UNIT %s PF/} $scale] $spef > $scaled
           read_spef -corner $corner $scaled
       }

2. Read the stdcell Liberty that sign-off reads, in the Makefile::

       export STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
       export STDCELL_TYP_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
       export STDCELL_FAST_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

3. Give the estimate this block's layer parasitics, scaled by corner, in ``load_parasitics`` after the
   platform's ``setRC.tcl``. Metal5 takes the extraction's 90th percentile (the worst paths' nets), the other
   layers the larger of the platform's value and the fit to the extraction (Metal2 0.172, Metal3 0.158, Metal4
   0.193 fF/um), and every layer the extraction's 0.44 ohm/um. Each layer needs both values in one call: a
   ``set_layer_rc`` with ``-resistance`` alone puts the layer's capacitance back to the platform's (the net of
   ``_49377_/X`` read 285 fF after ``-capacitance 2.28E-04`` and 155 fF again after ``-resistance 4.4E-04``)::

       foreach corner [timing_corners] {
           set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
           foreach {layer capacitance} {Metal2 1.72E-04 Metal3 1.83E-04 Metal4 1.93E-04 Metal5 2.28E-04} {
               set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}] -resistance 4.4E-04
           }
       }

   With this and fix 2 the global-route database reads -1.554 ns, and sign-off's 20 paths within -0.73 to
   +0.10 ns of sign-off (0.16 ns pessimistic on average), where they had been 0.52 to 1.75 ns optimistic. The 20
   slew and capacitance pins come within 11% of sign-off (at most 5% under it), so the 15% margins of
   ``repair_design`` then hold.
   Endpoint 20 is the most pessimistic (-1.306 against -0.578 ns), through its data cells.

4. End the test controls' bound at real checks in the flow SDC, for example with a ``-to`` list of register and
   clock-gate pins, so that the antenna diodes of the scan enable tree are no endpoints.

Settings tried for fix 3 that correlated worse, against sign-off on the 20 paths: the design-wide fit to the
global-route lengths (Metal2 to Metal5 1.34, 1.43, 1.82 and 1.62E-04 pF/um, times 1.12) with the platform's
resistance, 0.10 to 1.39 ns optimistic; the same with 0.44 ohm/um, 0.13 to 1.47 ns optimistic; that fit with
Metal5 at 2.28E-04 and 0.44 ohm/um, from 0.37 ns pessimistic to 1.08 ns optimistic; the values of fix 3 with
the platform's resistance, from 0.77 ns pessimistic to 0.07 ns optimistic. Those sessions used scratch copies of
the trial script and are not kept.

Not explained or not checked
----------------------------

- The corrected estimate still misses single paths by up to 0.73 ns (endpoint 20) and 0.53 ns (endpoint 18).
  The spread is the coupling between particular neighbours, which no per-layer value carries.
- No flow stage was run with the fixes, so the repair's result on the new figures is not known, and nor is
  the cost of the leaf split and repair on the pessimistic short nets.
- Only setup at the slow corner in the func mode was correlated. Hold, the fast and typical corners, the shift
  mode and the endpoints beyond sign-off's 20 worst were not.
- The 1.12 and 0.88 scales are taken from sign-off's SPEF headers as they stand, not derived from the kit's
  corner rules.

Result in the sixth pass
------------------------

Fixes 1 to 3 went into the flow (``54e9fe6`` and ``0f2f9b3``), fix 2 through a separate set of timing views for the
repair stages (``TIMING_*_LIBS``), so that synthesis still reads the kit's Liberty. Fix 4 was not made. On the sixth
pass's final database the flow's own extraction reads +0.049 ns at the slow corner and +0.021 ns of hold at the
fast corner, and sign-off reads the same figures to the picosecond (:doc:`sixth_pass`). Global route read -0.186 ns
after its repairs, 0.235 ns pessimistic against the routed result.
