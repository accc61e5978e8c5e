Seventh pass: SRAM input slew and the grid at 125 C
===================================================

The sixth pass (:doc:`sixth_pass`) left two items open. Three SRAM inputs were over the slow corner's slew limit of
0.595 ns at sign-off, and the grid's current density had been judged against DC limits that the kit states for
105 C, while the target is set at 125 C. This record gives the cause of each, the fix in the stage where it arises,
and the build that carries both fixes, made from a clean clone at the commit named under *Build*.

SRAM input slew
---------------

``scripts/sram_input_slew.tcl`` describes a named SRAM input's net on any stage's database: the driver and its place,
the routed length by layer, the load with antenna diodes apart, and the slew at each corner on global-route
estimates (``PARASITICS=estimate``) or on an extraction with the flow's rules. It was run on the sixth pass's
databases for the three pins over the limit at sign-off and for the two that the third ECO attempt pushed over.

.. list-table:: Sixth pass, slow corner (limit 0.595 ns); typical and fast slews are at the final stage
   :header-rows: 1

   * - Pin
     - Driver, distance
     - Wire after detailed route
     - Load (wire + pins), diodes
     - Slew at global route / detailed route / antenna rounds
     - Typical / fast (limit 0.476 / 0.38)
   * - ``u_completion_table/u_sram/B_DIN[11]``
     - ``_80790_`` nor2_1, 92.8 um
     - Metal2 19.9, Metal3 72.0 um
     - 0.0194 + 0.0046 pF, none
     - 0.639 / 0.638 / 0.635
     - 0.399 / 0.233
   * - ``u_parent_list/u_sram/B_MEN``
     - ``_85224_`` a21oi_1, 107.1 um
     - Metal2 37.5, Metal3 72.0 um
     - 0.0204 + 0.0030 pF, none
     - 0.672 / 0.626 / 0.627
     - 0.385 / 0.226
   * - ``u_parent_table_hi/u_sram/B_MEN``
     - ``_80462_`` nor3_1, 58.8 um
     - Metal2 23.7, Metal3 34.1 um
     - 0.0123 + 0.0030 pF, none
     - 0.637 / 0.603 / 0.603
     - 0.352 / 0.210
   * - ``u_completion_table/u_sram/B_ADDR[0]``
     - ``_67336_`` o21ai_1, 76.1 um
     - Metal2 25.0, Metal3 50.9 um
     - 0.0125 + 0.0059 pF, none
     - 0.666 / 0.583 / 0.584
     - 0.344 / 0.212
   * - ``u_completion_table/u_sram/B_ADDR[1]``
     - ``_67332_`` o21ai_1, 70.9 um
     - Metal2 19.6, Metal3 50.3 um
     - 0.0112 + 0.0080 pF, none
     - 0.658 / 0.586 / 0.594
     - 0.350 / 0.215

Every pin was already over its limit on the global-route estimate, so neither the detours of detailed routing nor
antenna diodes caused the misses. None of the five nets carries a diode, and detailed routing lowered the slews. Each
net is short (under 110 um, 0.015 to 0.024 pF), and each driver is a single-strength gate whose output edge at
1.08 V and 125 C is slow on its own. A trace of the global-route stage on the sixth pass's tree database, with the
slews read after each step, showed that ``repair_design -slew_margin 15`` left every one of them as it found it
(``B_DIN[11]`` 0.639 ns before and after) while it cleared 241 of the 252 pins over a slew or capacitance
limit. The resizer meets a load pin's slew limit by buffering the wire, which gains nothing on a short net, and it
does not size the driver for a load pin's limit. The ECO attempts of the sixth pass sized these drivers on the routed database, after the cause
had been built in, and each then had to be routed again.

The fix is in the global-route stage, where the repair runs on routing estimates. After ``repair_design``, every
pin whose slew or capacitance is within 10% of its limit at any corner gets its driver sized up a step. A driver
that has no larger drive (``o21ai_1``, on the completion table's write address and the parent list's write data)
gets a ``buf_2`` beside it for those load pins instead.
The same pass runs again after the antenna diodes, before the database is written. Setup repair follows, so the
completion loop's write-back keeps its timing. The final stage now writes ``reports/final_sram_slew.txt``, with the
five SRAM inputs that have the least slew margin at each corner.

Tried on the sixth pass's tree database, the first sizing pass sized 13 drivers (for example ``_80790_`` nor2_1 to
nor2_2 for ``B_DIN[11]`` and ``_85224_`` a21oi_1 to a21oi_2 for ``B_MEN`` of the parent list). The three
``o21ai_1`` drivers of ``B_ADDR[0]``, ``B_ADDR[1]`` and ``B_ADDR[8]`` were left, since the kit has no larger
``o21ai``, and they stayed at 0.666, 0.658 and 0.64 ns to the end of the stage. That trial is why the buffer step
was added. Buffering them and four more on that database took the worst SRAM input at the slow corner to 0.54 ns
(``u_extent_bank_1/u_sram/A_WEN``), with setup at -0.196 ns against -0.186 ns before, ahead of the next repair.

Pins within the margin that neither step can mend are listed and left. On that database they were three SRAM data
outputs near their capacitance limit and one scan flop's output, all under their limits.

In the seventh pass's own global-route stage the pass sized 11 drivers and buffered 7 loads. Its final stage read
the least slew margin of any SRAM input at the slow corner as 0.07 ns (0.53 ns at
``u_extent_bank_0/u_sram/A_ADDR[8]``), and sign-off found every pin within its slew, capacitance and fanout
limits at every corner in both modes.

ECO stage
---------

``make signoff`` signs off the ECO build by default, and the sixth pass's release was judged on ``build/flow`` by
override. The ECO stage now first times the final database on its own extraction and checks setup and hold at every
loaded corner, slew and capacitance, the clock pins over 0.16 ns at the slow corner, the router's markers and the
nets over the antenna ratio. If none of them needs a fix, it copies ``final.odb`` and ``final.def`` unchanged,
writes ``nothing to fix`` to ``reports/eco_cells.txt`` and stops, so that the default ``make signoff`` reads the
same layout as ``build/flow``. That branch has not run yet, since the seventh pass's final database had setup,
hold and an antenna net to fix. The ECO stage's result is what the default ``make signoff`` read (below).

Grid at 125 C
-------------

The specification's grid section derives the limits at 125 C from the kit's limits for 11 years at 105 C, with
Black's equation at equal life. The kit gives no activation energy or current exponent, and the text of a
reliability standard was not at hand to cite, so the check takes Ea = 0.9 eV and n = 1, the conservative ends of
the ranges usually given for aluminium alloy lines. The factor is 0.2497 for every metal and via layer. With
Black's exponent of 2 it would be 0.4997.

``make grid-maps`` on the sixth pass's sign-off ir results (``runs/grid_maps_pass6.txt``) then read:

.. list-table:: Sixth pass at 1.25 times the saturation window's power, share of the 125 C limit
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 rails
     - 99.5% (9 segments over 70%)
     - 119.3% (45 segments over 70%)
   * - Via1 to Via4
     - 18.6%
     - 19.9%
   * - Metal5 over the SRAMs
     - 21.0%
     - 16.8%
   * - TopMetal2
     - 20.2%
     - 22.5%

A Metal1 rail carries the current of the cells between two via stacks, and the stacks stood where the TopMetal1
straps of the rail cross it, 50 um apart. The worst VSS segment (1,036.4, 960.1 um) lay in a middle-channel row
whose east end had no stack at all. The VSS strap at x = 1,077.66 um sat over the gap between the row ends
(1,078.08 um) and the macro column, and the power grid stage left 180 warnings (PDN-0110) for it, one for each row
that it could not reach. Since the target stands, the grid changed. Each rail's TopMetal1 straps are now 5 um wide
at a 25 um pitch, the same metal as before, with two-column via stacks. That puts no rail point more than 12.5 um
from a stack, so the worst rail current is about halved, while the stacks block as many Metal2 to Metal5 tracks as
before. The grid stage of this pass gave no PDN-0110 warning.

Build
-----

The build is a clean clone with ``build/`` linked to an empty folder under ``/var/cache/marquee/r11``. ``make final``
ran at ``19e42be``. The final stage ran again at ``a23fc67`` (the diode exclusion below), and the ECO stage at the
commits named under *ECO*.

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Seventh pass
   * - placement (ideal clocks)
     - +0.150
     - +0.144
   * - clock tree
     - -0.062
     - -0.329
   * - global route, before repair (overflow)
     - -3.312 (0)
     - -2.108 (0)
   * - global route, written
     - -0.186, hold +0.076
     - -0.390 once the diode ends are excluded, hold +0.059
   * - detailed route, markers after the antenna rounds
     - 0
     - 0, one net still over the antenna ratio
   * - final, on the flow's extraction
     - +0.049, hold +0.021
     - -0.080, hold -0.005

The grid change cost the router 3.4% of its Metal5 and 1.7% of its Metal4 resources at global route, and global
routing took 2 min 54 s against 46 s, with no overflow at the end. Detailed routing took about 14 minutes an
iteration against 10.

The global-route and final stages first read -0.934 and -0.534 ns. Both were paths from ``scan_en`` to the input of
an antenna diode (``ANTENNA_3/A``), which the flow's bound on the test controls (one core period, since the flow
leaves them free) made a path end. A diode has no timing check and sign-off holds ``scan_en`` by case analysis, so
the final and ECO stages now take the diodes out of that bound. The setup misses left are the ``to_ready`` port paths
into the target-out queue (``u_link_to/write_pointer[0]_reg/D`` and the entry clock gate of entry 0), whose enable
logic ends in a ``nor3_2`` that drives the gate over 0.08 pF.

The route stage's three antenna rounds left one net over the ratio: ``net30156`` from ``place30175`` to
``u_child_table_lo_bist/bist_address[1]_reg/D``, a Metal2 run of about 370 um (cumulative ratio 325.85 against
200). Each round put a diode in, three of them beside the flip-flop, and the ratio did not change, since the router
joined none of them to that pin's Metal2.

ECO
---

The ECO stage read setup -0.080 ns at the slow corner, hold -0.005 ns at the fast corner and the one antenna net.

.. list-table::
   :header-rows: 1

   * - ECO run (commit)
     - What it did
     - Result on its own extraction
   * - first (``67e3ce8``)
     - resized 4 cells, added 3 hold buffers, put a diode on the antenna net in each of three routing rounds
     - the antenna net still over the ratio; stopped before its last timing
   * - second (``2c1cf95``)
     - the same, then a ``buf_8`` beside the flip-flop input after the first round of diodes
       (``antenna_buffer_134663``), whose input gate of 0.73 um2 against the flip-flop's 0.23 um2 takes the same
       wire at under half the ratio
     - 0 markers, 0 antenna nets, setup -0.054, hold +0.009
   * - third (``fc9b7a5``, the database of the sign-off run below)
     - on the second run's extraction of the same final database (``ECO_SPEF_DIR``), as the second, and a second
       ``repair_timing`` with the buffer move where sizing leaves a miss; the buffer move failed on the path's nets
       (RSZ-0075, ``makeBufferedNet failed for driver _42395_/Y``) and only resized
     - 0 markers, 0 antenna nets, setup -0.053 (2 endpoints, -0.100 in all), hold +0.009
   * - fourth (not kept)
     - took out the chains of three or more ``rebuffer`` cells on the failing paths before sizing
     - stopped at once with GRT-0703 (no segment connects to the pin position) in ``remove_buffers`` inside the
       incremental global route; the change was taken back out

The two failing endpoints both start at the ``to_ready`` port, whose 4.3 ns input delay leaves about 1.5 ns
inside the block:

.. code-block:: text

   to_ready (in)                        7.976
   ...  _42950_/Y (nor2_2)              8.873
   _78378_/Y (nor3_2, 0.080 pF)         9.734   +0.657
   u_link_to/g_entry[0].u_entry_gate/u_cell/GATE   required 9.695   slack -0.054

   ...  _42950_/Y (nor2_2)              8.873
   rebuffer34652 ... rebuffer32646      11.231  20 buf cells in a row, about 0.12 ns each
   u_link_to/write_pointer[0]_reg/D     11.421  slack -0.049

The entry gate's clock pin is 1.87 ns ahead of the registers' mean latency, and its enable comes from a ``nor3_2``,
the kit's largest ``nor3``, over 0.08 pF. The write pointer path carries a chain of 20 ``rebuffer`` cells that the
repairs before routing strung on it. Both want a change before routing, where the cause arises: a buffer at the
``nor3_2`` and no chain. Within the ECO stage, the chain has to be taken out before the incremental global route
starts, with the merged nets routed again.

Sign-off
--------

One whole ``make signoff SIGNOFF_FLAGS=--record`` ran on the ECO build (``build/flow/eco``), the default of the
Makefile, with the configuration of ``fc9b7a5``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row marquee_ios:electrical: remove the row
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.053332 ns (at least 0), to_ready to
           u_link_to/g_entry[0].u_entry_gate/u_cell/GATE; 2 of 21249 endpoints miss, by 0.1013 ns in all
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2276 s
   SIGNOFF FAIL marquee_ios (not signed off): 27 passed; failed: slack, electrical

Every slew, capacitance and fanout item passes at every corner in both modes, so the electrical row is taken out of
``signoff/pending``, and the setup miss takes its place there.

.. list-table:: Sixth pass (release 1.0) against seventh pass, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - verdict
     - SIGNOFF OPEN, 28 pass, electrical open
     - SIGNOFF FAIL, 27 pass, slack and the stale electrical row
   * - setup, slow / typical / fast (ns)
     - +0.049 / +1.562 / +2.423
     - -0.053 / +1.489 / +2.329
   * - hold, fast / typical / slow (ns)
     - +0.021 / +0.080 / +0.173
     - +0.009 / +0.105 / +0.219
   * - SRAM inputs over slew
     - 3 (worst 0.635 ns)
     - 0
   * - clock pin slew, typical (ps)
     - 85.8
     - 101.8
   * - port register skew, clk (ns)
     - 0.449
     - 0.468
   * - register clock latency, mean / spread at slow (ns)
     - 3.377 / 1.280
     - 3.500 / 0.892
   * - placed cells, utilization
     - 59,316, 55.1%
     - 59,305, 55.1%
   * - wire, Metal2 / 3 / 4 / 5 (m)
     - 1.58 / 1.98 / 1.04 / 0.92
     - 1.58 / 2.01 / 1.04 / 0.90
   * - power over the saturation window (mW)
     - 73.55
     - 73.94
   * - static IR drop (%)
     - 0.524
     - 0.513
   * - DRC, LVS, antenna, router markers
     - 0, 13 of 13, pass, 0
     - 0, 13 of 13, pass, 0

Own checks
----------

On the ECO database, the scan shift simulation of its netlist passes 16 of 16 chains (652, 651 and 143 flops), and
its bad case (``scan_sim_cut_link``) fails on chain 7 alone. The four-state reset run passes (1,539 cycles, no
control output X or Z) and its bad case fails. The grid maps at 1.25 times the saturation window's power
(``runs/grid_maps_pass7.txt``) read:

.. list-table:: Share of the 125 C limit, worst segment or via of each layer
   :header-rows: 1

   * - Layer
     - Sixth pass VDD / VSS
     - Seventh pass VDD / VSS
   * - Metal1 rails
     - 99.5% / 119.3%
     - 84.2% / 68.2%
   * - Via1 to Via4
     - 18.6% / 19.9%
     - 18.2% / 18.7%
   * - Metal5
     - 21.0% / 16.8%
     - 14.7% / 11.2%
   * - TopVia1, TopMetal1, TopVia2
     - under 12%
     - under 12%
   * - TopMetal2
     - 20.2% / 22.5%
     - 20.2% / 21.3%
   * - static drop
     - 0.66% / 0.64%
     - 0.64% / 0.59%

The VSS rails now meet the 70% bar. The VDD rails still miss it at 5 segments, the worst at (918.3, 737.1 um), in a
middle-channel row just below the completion table's macro row. Three ``buf_16`` clock buffers of gated clocks sit
there within 12 um of each other (``clkbuf_1_1_1_u_link_ho/port_clk`` at 917.0, 739.0 um,
``clkbuf_1_1_1_u_link_ho/g_entry[0].entry_clk`` and ``clkbuf_0_u_completion_merge/stage3_clk``), between the VDD
straps at 911.4 and 936.4 um. That they cause the peak is likely and has not been confirmed.

Not done
--------

- Setup at the slow corner: the ``nor3_2`` that drives the target-out entry clock gate needs a buffer, and the
  chain of 20 ``rebuffer`` cells on the write pointer's path needs to go, both before routing where the repairs
  make them. In the ECO stage, taking the chain out inside the incremental global route stopped with GRT-0703.
- The VDD rail peak beside the clock buffers: spread the gated clocks' ``buf_16`` buffers or place them beside a
  via stack, after confirming from the current map which cells feed the segment.
- The 125 C factor rests on Ea = 0.9 eV and n = 1 taken at the ends of the usual published ranges. No reliability
  standard's text was read, so no section of one is cited.
- The hand-off views (``make views``) were not made from the seventh pass's database, and no release 1.1 was made,
  since the block is not signed off.
- CI (``.ci/run`` on a fresh clone with an empty home) passed at ``19e42be`` and again at ``615f23f`` (4 passed,
  0 failed each time). The commits after it change documents only.
