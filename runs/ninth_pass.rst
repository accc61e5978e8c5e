Ninth pass: Metal1 rails at 125 C and release 1.1
=================================================

The eighth pass (:doc:`eighth_pass`) met every sign-off check, but its Metal1 rails missed the grid target of 70% of
the 125 C limit at 1.25 times peak power: 86.9% on VDD in the grid maps and 118.6% on VSS in the span solve of
``make rail-bound``. This record gives the grid change, the flaw of pdngen that it exposed and its fix, and the build
from a clean clone at one commit.

Grid change
-----------

A rail carries the current of the cells between two of its stacks, and in the span solve also the current that
flows from one stack to the next where their voltages differ. Each TopMetal1 strap of a rail drops one stack onto
every rail of that net that it crosses, so the stack pitch along a rail is the strap pitch of its net. The eighth
pass had straps 5 um wide at 25 um for each rail; this pass has straps 2.5 um wide at 12.5 um (``flow/pdn.tcl``),
the same 20% of the core width for each rail, so the TopMetal1 drop, the current density in the straps and the
TopMetal2 straps stay as they were, the span between two stacks halves, and each cut of a stack carries about half
the current. Each stack still has two columns of cuts, so the stacks block about twice the Metal2 to Metal5 tracks.

The study of the eighth pass (every net at a toggle rate of 0.2, about four times the workload's power, tree
database, ``scripts/rail_current_study.tcl``) gave for this grid 4 VDD rail segments over its bar (worst 86.4 uA at
903.7, 1236.1 um, beside two ``buf_16`` clock buffers on one rail) against 35, and no VSS segment against 11. It was
run again on the tree database of this pass's flow (``78a0863``) with the same figures.

Rail ends without a stack
-------------------------

pdngen left 96 rail ends on VDD without a stack (PDN-0110, ``No via inserted between Metal1 and TopMetal1``), all at
x 190.79 to 192.00 um. The rows beside the west macro column end at x 192.00 um, the edge of the macros' halo, and
the VDD strap at 190.785 to 193.285 um covers the last 1.215 um of each rail there. pdngen places a stack at the
strap's centre, where its lower cuts (0.7 um wide) would overhang the rail's end, so it places none, and each of
these rails ended in a stub of 12.5 um beyond the centre of the strap before it, fed from that end alone.

``flow/pdn.tcl`` now gives each rail that ends under part of a strap the strap's own stack: the cuts from Metal1 to
Metal5, with the Metal3 patches that pdngen adds to its stacks, move along the rail until they lie on it, and the
cut to TopMetal1, whose Metal5 pad spans the strap, stays at the strap's centre. The stage prints
``rail ends given a stack: 96``. Before the build, the power grid stage's layout of the west column (x 170 to 215 um,
y 60 to 1,240 um) was streamed, clipped and run through the kit's DRC deck without the front-end rules: every
marker lay on the edge of the clip, none on the 96 stacks.

A shift of the strap offset cannot avoid these ends: the rows end at ten different x positions, and with straps of
2.5 um every 6.25 um (the two rails together) no offset leaves every end either outside the straps or under at
least 1.5 um of one.

Build
-----

The build is a clone of ``78a0863`` into an empty folder under ``/var/cache/marquee/r13``, placed beside the lock so
that sign-off compares it, with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` with
no other overrides: every stage from synthesis to the ECO stage and the whole sign-off run at that one commit. The
power grid stage prints ``rail ends given a stack: 96``.

.. list-table:: Stage figures of the build, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Eighth pass
     - Ninth pass
   * - clock tree
     - -0.329
     - -0.519, hold +0.072
   * - global route, written
     - +0.004, hold +0.098
     - +0.025, hold +0.078; overflow 0
   * - detailed route and antenna rounds
     - 0 markers, 1 net over the antenna ratio
     - 0 markers after 2 antenna rounds, 0 nets over the ratio
   * - final, on the flow's extraction
     - +0.140, hold +0.037
     - +0.109, hold +0.033
   * - ECO stage
     - 14 loads buffered, 1 clock leaf split, 2 antenna pins buffered
     - ``nothing to fix: final.odb copied unchanged``

The first build's folder under ``/var/cache`` was lost, so the build was repeated from a new clean clone of
``78a0863`` in the same place, with the same command and 8 threads. Every stage figure of the table above, the
sign-off verdict of every check, every figure that ``--record`` writes to ``runs/signoff.csv`` and the ``--release``
verdict read the same in both builds, and the layout picture is equal byte for byte. The views, tap currents and probe figures of this record
come from the repeat; the other figures read the same in both.

The tree stage's setup is 0.19 ns worse than the eighth pass's, as the study had shown on the eighth pass's tree with
this grid; the cause was not traced. The global route stage, with the repairs of the eighth pass's flow, ends at
+0.025 ns: it found no rebuffer chain to take out (0) and buffered 2 slow clock gate enables. The least SRAM input
slew margin in the final stage's report is 0.04 ns at the slow corner (``u_parent_list/u_sram/B_ADDR[3]``).

Sign-off
--------

The whole sign-off run of the build (``runs/signoff_pass9_excerpt.txt``, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  lvs          13 of 13 items passed, 985 s
   PASS  drc          3 of 3 items passed, 2449 s
   SIGNOFF PASS marquee_ios: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Eighth pass against ninth pass, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Eighth pass
     - Ninth pass
   * - setup, slow / typical / fast corner
     - +0.140 / +1.772 / +2.508 ns
     - +0.109 / +1.683 / +2.473 ns
   * - hold, fast / typical / slow corner
     - +0.039 / +0.112 / +0.229 ns
     - +0.033 / +0.094 / +0.195 ns
   * - electrical
     - every pin within its limits
     - every pin within its limits
   * - power, typical corner, saturation window
     - 74.01 mW
     - 73.62 mW
   * - static drop
     - 0.518%
     - 0.499% (5.99 mV)
   * - clock pin slew at typical, port register skew
     - 89.8 ps, 0.473 ns
     - 76.4 ps, 0.450 ns
   * - cell area, wire length
     - 1,245,419 um2, 5.536 m
     - 1,244,481 um2, 5.544 m
   * - router markers, DRC, LVS
     - 0, 0, 13 of 13
     - 0, 0, 13 of 13
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

On that verdict, ``signoff run signoff/marquee_ios.toml --release`` ran on the same ECO build with its own output
folder, ``build/signoff/release`` (``runs/signoff_release_1_1_ninth_excerpt.txt``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS marquee_ios: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

On the ECO database of the release clone, each with exit status 0:

- The floorplan and scan check reads 13 passed, 0 failed, 0 open, ``routing_layers`` included.
- The scan shift simulation of its netlist passes 16 of 16 chains, and its bad case (``scan_sim_cut_link``) fails on
  chain 7 alone.
- The four-state reset run passes (1,539 cycles, no control output X or Z), and its bad case fails (3,078 unknown
  values).
- ``make views views-check`` reads 27 passed, 0 failed (:doc:`views`), and the damaged-view cases
  (``views_lef_pin_removed``, ``views_lib_truncated``) fail on these views as they must.
- ``make picture`` wrote ``doc/layout.png`` from the ECO database.
- ``make grid-maps`` at 1.25 times the saturation window's power passes (``runs/grid_maps_pass9.txt``):

.. code-block:: text

   Metal1     wire   394242   1.00 mA/um   0.250 mA/um   0.1545 mA/um   61.9%  916.9 2060.1 ok     (VDD)
   Metal1     wire   404954   1.00 mA/um   0.250 mA/um   0.1412 mA/um   56.5%  916.9 2056.3 ok     (VSS)
   TopMetal2  wire     2510  16.00 mA/um   3.995 mA/um   0.7535 mA/um   18.9%  226.4 2597.0 ok     (VDD)
   grid maps: PASS

Every via layer is under 12%, Metal5 and TopMetal1 under 12%, and the static drop at 1.25 times is 0.62% (VDD) and
0.61% (VSS) against 2%. Against the eighth pass, the Metal1 rails fall from 86.9% to 61.9% (VDD) and from 68.9% to
56.5% (VSS), the cuts of the stacks from 17.5% and 18.8% to 11.4% and 10.4% (each carries about half the current),
and TopMetal1 from 11.5% to 11.1% (VDD). The
maps leave unjudged the short Metal1 pieces of the solve that lie in cells' own supply pins, off the rail shapes
(29,597 on VDD, 16,010 on VSS); the largest carries 0.0462 mA at 1.25 times on VDD and 0.0541 mA on VSS. Its bad cases (``make
grid-maps-cases``) fail as they must.

``.ci/run``, which calls ``make test``, passed 4 of 4 steps in a clean clone of ``85e5ac4`` placed away from the lock
(lock N/A there); the commits after it change records and documents only. ``make model`` passed both protocol models
in the release clone.

Rail span bound
---------------

``make rail-bound`` fails on the same run (``runs/rail_bound_pass9.txt``):

.. code-block:: text

   VDD: worst span 1053.28 to 1066.60 um at y 1198.26: cells 0.00 uA, end to end 105.46 uA, peak 131.83 uA at 1.25 times, 0.2996 mA/um, 120.0% of the 125 C limit (file's largest segment on that rail 28.01 uA)
   VDD: with no current from end to end, worst span 1354.54 to 1367.02 um at y 1697.22: 101.9% of the 125 C limit
   VSS: worst span 1073.10 to 1085.61 um at y 1527.12: cells 46.99 uA, end to end -51.61 uA, peak 93.53 uA at 1.25 times, 0.2126 mA/um, 85.1% of the 125 C limit (file's largest segment on that rail 32.55 uA)
   VSS: with no current from end to end, worst span 1235.60 to 1248.06 um at y 1443.96: 58.0% of the 125 C limit
   FAIL rail VDD: 3 spans over 70% of the 125 C limit, worst 120.0% at 1053.28 to 1066.60 um, y 1198.26
   FAIL rail VSS: 1 spans over 70% of the 125 C limit, worst 85.1% at 1073.10 to 1085.61 um, y 1527.12

The eighth pass read 93.9% (VDD) and 118.6% (VSS), and without the end-to-end term 79.3% and 83.7%. The two worst
readings of this pass were traced by reasoning, not by a better solve:

- The VDD span at 1053.28 to 1066.60 um holds no cell, so its whole reading is the end-to-end term, which the
  bound takes from the voltage difference of the two stacks over the span's resistance. It reads each stack's
  voltage at the nearest cell terminal on the rail, and with no cell in the span both terminals lie in other spans,
  so the difference over more than one span is put on this one. The ir solve's own segments on that rail carry at
  most 28.01 uA, against the 105.46 uA of the bound.
- Without the end-to-end term, the worst VDD span is at 1354.54 to 1367.02 um, y 1697.22, under two ``buf_16``
  clock buffers that share the rail from the rows on either side (``clkbuf_4_15_0_clk_regs``, 73.8 uW, and
  ``clkbuf_4_14_0_clk_regs``, 50.1 uW, each 12 um wide at x 1359.36 um). The bound draws each cell at its terminal
  point, here x 1365.36 um, 1.66 um from the stack at 1367.02 um, which lies under the buffers, so nearly all of
  their current flows through 1.66 um of rail from one side. Each cell's supply pin spans its width, so the current
  enters the rail on both sides of the stack; spread over the width by hand, the span reads about 52%.

So the bound overstates these spans in two ways, but a solve that reads the voltages at the stacks' own nodes and
spreads each cell over its width was not built, so the reading stands as a miss in ``signoff/pending``
(``rail_span_bound``). Its bad cases (``make rail-bound-cases``) fail as they must.

A probe of this pass (``scripts/rail_kirchhoff.py``) summed the current along each rail piece from the ir solve's
own currents through the Metal1 to Metal2 cuts, with each cell's power from the power run spread over its width. It
read 84.0% on VDD (942.02 um, y 737.10) and 65.5% on VSS, but its inputs do not agree with the solve. On the rail at
y 737.10 the cuts give 719.7 uA and the cells draw 719.1 uA in all, yet west of x 942.02 the cells draw 73 uA more
than the cuts give, while the solve's Metal1 segments that cross x 930.7, 936.0 and 948.0 um on that rail carry under
0.01 uA each. So some of the rail's feed or load is not where the probe puts it. The ir run takes each cell's power
from the power run's instance table (the ir script's list gives ``clkbuf_4_15_0_clk_regs`` the table's 73.85 uW), so
the power is not the cause; the cause was not found, and the probe's readings are not used.

``em_temperature`` is closed: the grid maps, which judge every strap, rail segment and cut of the ir solve at
1.25 times peak power against the LEF's limits scaled to 125 C, put every layer and via under 70%.

Not done
--------

- ``rail_span_bound``: the better rail solve above was not built; the miss stands in ``signoff/pending``. The
  bound's worst VDD span reads higher than in the eighth pass (120.0% against 93.9%), and only the reasoning above
  says why.
- The cause of the probe's disagreement with the solve on the rail at y 737.10 was not found.
- The cause of the tree stage's 0.19 ns setup loss against the eighth pass was not traced; the global route stage
  recovers it.
- The eighth pass's question of ``Removed 21 buffers`` for 20 names did not arise: the global route stage found no
  rebuffer chain in this build.
