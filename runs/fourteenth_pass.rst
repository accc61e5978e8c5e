Fourteenth pass: clock tree fanout and the ``ho_`` port registers
=================================================================

The RTL of ``552d321`` had a layout up to the final database (:doc:`thirteenth_pass`) but no sign-off run of its
own. ``make signoff`` at ``e4277a6`` from a clean checkout (every stage at 8 threads, then the whole sign-off) ended
SIGNOFF FAIL on three groups:

- electrical: ``clkbuf_0_u_ring_bridge/request_clk/X`` drove 16 loads against the kit's fanout limit of 8 at each
  corner of the func mode, and three more electrical items failed;
- clocks: the port registers reached 0.626 ns from the mean at the slow corner (``ho_data[221]_reg`` at 5.032 ns
  against a mean of 4.407), with 93 of 889 port registers over 0.5 ns;
- record: cell area 1,409,600 um2, excepted endpoints 5,558 and power 78.25 mW, against release 1.4's 1,367,500,
  5,534 and 75.868 in ``runs/signoff.csv``, which holds the figures of the last recorded layout.

This pass rebuilt every stage in the working tree at 8 threads (``build/flow14``): synthesis to scan stitching with
the scripts of ``e4277a6``, the clock tree to the final database with those of ``d3d4259``, and the ECO and hold
patch stages with those of ``e7bae59``. The later commits change no file that these stages read but
``flow/clock_fanout.tcl``, whose added procedure the clock tree stage does not call.

Clock tree fanout
-----------------

The ring bridge's request gate clocks 88 registers. The tree builder clustered them under 16 leaf buffers and fed
all 16 from the root buffer below the gate, a path depth of 2. Its sink clustering bounds the leaves, not the root.

The clock tree stage now walks every tree from the clock ports through buffers and clock gates right after the tree
builder, and gives each net over 8 loads (antenna diodes aside) copies of its driver, fed from the driver's own input
net and each placed at the centre of its share of the loads, so that no branch gains a stage
(``flow/clock_fanout.tcl``, ``178c545``). On this layout it split that one net over two ``sg13g2_buf_16``, and the
stage reports no tree net over 8 loads. The ECO stage counts tree nets over 8 loads as a reason to act and runs the
same split after its repairs.

Late ``ho_`` port registers
---------------------------

The ``ho_`` port gate's tree spans two groups of port registers: one near its upper levels at about y = 1,400 um,
and the larger one between the lower and middle SRAM rows (y = 260 to 800 um). On the clock tree database its port
registers read -0.130 to +0.507 ns from the mean at the slow corner.

``advance_late_links`` (``flow/port_skew.tcl``) feeds the port gate of a link whose port registers come late from
the input net of the tree buffer that drives it, one level at a time, while that net keeps 8 loads or fewer. Where a
level would take the earliest port registers out of the window, a buffer ahead of those registers delays them first.
The clock tree stage runs it with a window of 0.35 ns, and the ECO stage with 0.45 ns after its repairs. The first
version moved every clock gate of the link, as the step for early links does, and the ``ho_`` entry gate's enable
lost the same 0.3 ns (-0.510 ns during global route's setup repair). The paths from the entry registers to the port
registers had +5.67 ns of setup, so only the port gate moves (``d3d4259``). On this layout the stage took the
``ho_`` port gate up two levels, with one buffer ahead of 3 early port registers: -0.363 to +0.223 ns below the port
gate, and -0.290 to +0.259 ns for all west port registers (slow).

The final database still read the ``ho_`` port registers at +0.969 to +1.412 ns, with hold at -0.188 ns (slow) on
``ho_data`` registers. The clock path of ``ho_data[221]_reg`` gave the cause: the tree builder had put the root
buffer below the ``ho_`` port gate at the centre of its registers, 563 um from the gate, and the gate
(``sg13g2_slgcp_1``, the kit's only drive) drove that net with 0.365 pF, 2.29 ns of slew and 1.69 ns of delay at the
slow corner once routed. Placement parasitics had shown far less. The next farthest root of any gate lay 91 um from
its gate (the ``ho_`` entry gate). The same placement explains the +0.626 ns of the sign-off run at ``e4277a6``.

A session ahead of the ECO stage now moves each root buffer that lies over 100 um from its gate to the gate's side,
legalizes it alone and routes its nets again (``flow/clock_roots.tcl``, ``e7bae59``). The ECO stage's extraction
and session start from its database. On this layout it moved that one root, and the router left 0 markers and 0
antenna nets. The ``ho_`` port registers then read -0.538 to -0.098 ns, and the ECO stage's step for early links
put three buffers ahead of both ``ho_`` gates (-0.195 to +0.244 ns), one ahead of the ``ti_`` gates and one ahead
of the ``to_`` gates. The ECO stage's own late-link and fanout steps found nothing to do on this layout (0 levels, 0
copies), so their ECO form, which edits a routed database, has not run on a change.

The clock tree stage does not move roots: a change to it would have meant building the clock tree, global route and
detailed routing again, and the two steps at that stage (two levels up, then three buffers back in the ECO stage)
partly cancel on this layout.

Layout
------

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns (``build/flow14``, 8 threads)
   :header-rows: 1

   * - Stage
     - Thirteenth pass
     - Fourteenth pass
   * - clock tree
     - -0.396, hold +0.089
     - -0.396, hold +0.087; 1 tree driver copied; ``ho_`` port gate two levels up
   * - global route, written
     - -0.207, hold +0.039; overflow 0
     - -0.078 (enable of ``u_live_maps/map_group[30].u_parent_gate``), hold +0.085; overflow 0
   * - detailed route and antenna rounds
     - 0 markers after 3 antenna rounds (148, 11 and 2 diodes)
     - 0 markers after 2 antenna rounds (96 and 3 nets)
   * - final, on the flow's extraction
     - +0.091, hold -0.011 (1 endpoint); west port registers up to +0.638 ns
     - +0.096, hold -0.040 (slow -0.188, ``ho_data`` registers); west port registers up to +1.412 ns
   * - clock root session, then the ECO stage's extraction
     -
     - 1 root moved 563 um; -0.652, hold -0.040 (slow -0.173); ``ho_`` port registers -0.538 to -0.098 ns
   * - ECO stage, on its extraction
     -
     - +0.039, hold -0.324 (typ -0.332, slow -0.316; 219 ``ho_`` entry registers under 0.02 ns); 8 port skew
       buffers, 5 leaf buffers, 24 hold cells, 2 cells sized, 2 antenna buffers; 0 markers and 0 antenna nets after
       3 routing rounds; port registers within -0.177 and +0.304 ns (slow); no tree net over 8 loads
   * - hold patch stage, on its extraction
     -
     - +0.027, hold +0.018 (typ +0.113, slow +0.226); 304 delay cells in three rounds; 0 markers and 0 antenna nets
       after one antenna round (3 nets); ``ho_`` port registers -0.129 to +0.306 ns (slow)

The three buffers ahead of the ``ho_`` entry gate delayed its registers too, and the ECO stage's hold repair left
the paths into them short. That repair times the new buffers' nets without wire; whether that is the whole cause
was not traced. The hold patch stage now adds a delay cell where the bar is still missed after each round, up to four
in a row, with the kit's longest delay cell where an endpoint misses by over 0.1 ns (``0b528cd``). On this layout it
added 219, 81 and 4 cells in three rounds, and routing them left 3 antenna nets, which stopped the stage until it
mended antennas itself (``b6cbad0``).

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the hold patch database, with the scripts of ``b6cbad0``
(``build/signoff14``), ended SIGNOFF FAIL: 28 checks passed, DRC 3 of 3, LVS 13 of 13, clocks 16 of 16 (port register
skew 0.306 ns, clock pin slew 115.6 ps) and slack 39 of 39 (setup +0.027 ns slow, hold +0.018 ns fast) among them,
and electrical failed 2 of 19 items (``runs/signoff_pass14_excerpt.txt``). Fanout passes at every corner and in both
modes. The record check wrote the run's 19 figures to ``runs/signoff.csv`` (cell area 1,421,018 um2, excepted
endpoints 5,558, power 78.41 mW) and compared none.

The failing items are one pin at the slow corner in each mode: ``u_parent_table_hi/u_sram/B_DIN[31]`` at 0.648 ns
against 0.5952. On the hold patch database the pin hangs on a 300 um net (0.071 pF of wire) behind ``load_slew34522``,
a ``sg13g2_buf_1`` of the global-route stage's repair, whose input comes from ``u_splitter/parent_write_data[63]_reg``
at 1.175 ns of slew on 0.371 pF. The ECO stage's report before its repairs does not list the pin, and its report on
its own extraction after routing does (0.65 ns): its routing changed that net after it had sized the slew misses,
which it does only before routing. A sizing stage on the routed database and a whole sign-off run again did not fit in
this pass, so the pin stands in ``signoff/pending``. The sign-off run read the pending list before those rows were
added, so its verdict is FAIL rather than OPEN. ``signoff run --only electrical`` on the same database with the rows
in place (``build/signoff14e``) marks both items open and ends SIGNOFF PARTIAL with electrical open.

The project's own checks on this database and run:

- ``make views views-check VIEW_BUILD=build/flow14/eco/hold``: 27 passed, 0 failed; tightest at the slow corner
  ``target out`` (``to_data[1]``, +1.178 ns), ``host in`` (``hi_data[30]``, +1.191 ns), ``target in`` (``to_ready``,
  +1.592 ns).
- ``scripts/check_floorplan.tcl`` with the hold patch database placed: 13 passed, 0 failed, 0 open.
- ``make scan-sim scan-sim-cases`` on a netlist written from the hold patch database: 16 of 16 chains, and the bad
  case (a cut link on chain 7) fails.
- ``make grid-maps``: static drop 0.66% (VDD) and 0.64% (VSS); Metal1 over 70% of the 125 C limit on 16 VDD segments
  (worst 80.6% at 1129.0 1236.1 um) and 21 VSS segments (worst 97.4% at 1056.1 1239.8 um); every other layer and via
  at most 20.1% (``runs/grid_maps_pass14.txt``). Release 1.4 read 61.9% and 71.2%. Both worst segments lie just above
  the middle SRAM row, where the ``ho_`` port gate's upper tree buffers sat on the clock tree database; the cells on
  those rails were not read out, so the cause is not traced.
- ``make rail-bound``: 5 VDD spans over 70%, worst 99.4% (81.4% without the end-to-end term), and 1 VSS span, worst
  104.7% (68.7% without it) (``runs/rail_bound_pass14.txt``). Both worst spans hold almost no cell current.

``signoff run --release`` was not run on this database, since its electrical miss and the own rail checks are open.
