Fifteenth pass: burst ends of many writes, delay chains on the Metal1 rails, routed slew
=========================================================================================

Release 1.5 (:doc:`fourteenth_pass`) left three faults: the host link stalled when ten or more host writes ended
together, one SRAM input ended over its slew limit after the ECO stage's routing, and its Metal1 rails read higher
than release 1.4's in both of the project's own rail checks. This pass mends all three and lays the block out again
from a clean clone at ``858f7bd`` (``/work/clone15``, ``build/flow``, 12 threads, ``make hold THREADS=12``), with
the hold patch stage run again at ``5a4b021`` (below).

Host link with many writes ending together
------------------------------------------

With 16 writes of 16 blocks ending in 16 consecutive data cycles, the statuses of the same writes come back on ``ti_``
and fill the completion loop, so the side slot beside read data takes burst ends more slowly than last frames arrive.
Write steering's five entries filled, its copy stage stopped at the last copy of a burst, and the ``hi_`` link queue
stopped ``hi_``. Any fixed queue that the side slot alone drains fills for some number of writes, so the queue of 8
behind write steering's output register now sets ``burst_backlog`` once 4 wait in it, and the completion merge then
inserts the burst end in the output register in every cycle, ahead of target frames (``a7be91e``). The queue falls by
one in every cycle that the loop moves, while the copy stage adds at most one. ``ti_`` gives a cycle to each inserted
burst end.

The bench's ``test=mixed_throughput`` has a fifth window with this input (108 writes, 16 in turn, judged on ``hi_``
and ``to_`` over 1,200 cycles, since ``ti_`` is not offered in every cycle there):

.. list-table:: Fifth window of ``test=mixed_throughput`` (``make bench-depths``)
   :header-rows: 1

   * - QUEUE_DEPTH
     - RTL of ``552d321``
     - RTL of ``a7be91e``
   * - 1
     - 1,150 of 1,200 on ``hi_``, 50 stall cycles, figure 0.9583
     - 1,200 on ``hi_`` and ``to_``, 0 stall cycles, figure 1.0000 (``ti_`` 25 stall cycles)
   * - 2
     - 1,151, 49 stall cycles, 0.9592
     - 1,200, 0, 1.0000 (``ti_`` 22)
   * - 3
     - 1,154, 46 stall cycles, 0.9617
     - 1,200, 0, 1.0000 (``ti_`` 19)

The first four windows and ``test=mixed_lockstep`` read 1.0000 before and after, with no stall on either link. A probe
outside the committed bench, with 48 writes in turn at QUEUE_DEPTH 1, gave the same 1,200 on ``hi_`` and ``to_`` and 64
stall cycles on ``ti_``. A second probe with all 108 in turn showed nothing, because no write ends inside its window. ``make model`` passes and ``make -C model mutant`` gives a counterexample for each of its 7 mutants; the models hold one burst end, so
neither the queue nor the insertion under backlog is in them.

Delay chains on the Metal1 rails
--------------------------------

The worst Metal1 segments of release 1.5 (VSS 97.4% at 1056.1 1239.8 um, VDD 80.6% at 1129.0 1236.1 um) both lay
under groups of the tree builder's delay buffers. Next to the VSS segment sat ``delaybuf_318_clk``,
``delaybuf_320_clk`` and ``delaybuf_321_clk``, next to the VDD one ``delaybuf_215_clk`` to ``delaybuf_217_clk``, each
beside a strong tree buffer (``clkbuf_3_2_0_clk``, ``clkbuf_4_12_0_clk_regs``). The sign-off run's instance power
gave 20 uW for each delay buffer and 26 to 27 uW for those tree buffers. The tree builder balances the clock gates
against the registers with 348 such ``sg13g2_buf_16`` on the ungated clock, 258 of which drove only the next link of
their chain (median 19.5 um). The global-route stage's spread keeps strong clock drivers apart only where their net
spans 150 um, which few inner chain links reach (median 19.5 um).

The clock tree stage now turns each inner link within 60 um into ``sg13g2_buf_8``, which draws half the internal power
at about the same delay, and the spread takes every delay buffer whatever its span (``858f7bd``). A trial on the
fourteenth pass's stitched database with ``sg13g2_buf_2`` links put the latest register 0.35 ns later at the slow
corner (skew 1.460 against 1.073 ns without the change); with ``sg13g2_buf_8`` the skew read 1.063 ns.

Slew after the ECO stage's routing
----------------------------------

The ECO stage sizes slew and capacitance misses before it routes, and on release 1.5 its routing left
``u_parent_table_hi/u_sram/B_DIN[31]`` at 0.648 ns behind a ``sg13g2_buf_1``. The hold patch stage now sizes the
driver of every pin within 3% of a limit on the ECO stage's extraction, legalizes the sized cells with its delay
cells, routes their nets again, and stops with an error if its own extraction leaves any pin over a limit
(``858f7bd``). The stop's three lines, run alone on the fourteenth pass's ECO database and extraction, end with
``[ERROR FLW-0056] hold patch left 1 pins over their slew or capacitance limit: u_parent_table_hi/u_sram/B_DIN[31]``. A trial on the fourteenth pass's ECO database sized that buffer to ``sg13g2_buf_2`` and ended with no
pin over a limit.

The first hold patch run on this layout added its delay cells but had no setup step, while the ECO stage's routing
had left the enable of write steering's held gate at -0.642 ns (slow) behind a ``sg13g2_buf_8`` on 0.498 pF, where
it had read +0.034 ns before routing. That run was stopped, and the stage now repairs setup under 0.02 ns with
sizing, pin swaps and buffers on the ECO stage's extraction before its delay cells (``5a4b021``). The clone was
brought to ``5a4b021``, which changes only ``flow/eco_hold.tcl``, and ``make hold`` ran that stage alone again.

Layout
------

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns (``/work/clone15/build/flow``, 12 threads)
   :header-rows: 1

   * - Stage
     - Fourteenth pass
     - Fifteenth pass
   * - clock tree
     - -0.396, hold +0.087; 1 tree driver copied; ``ho_`` port gate two levels up
     - -0.089, hold +0.091; 209 delay chain links shrunk to ``sg13g2_buf_8``; ``hi_`` port gate one level up
   * - global route, written
     - -0.078, hold +0.085; overflow 0
     - -1.682 (``u_parent_table_lo/u_sram/B_ADDR[2]`` behind an ``sg13g2_o21ai_1`` on 0.409 pF after the antenna
       round), hold +0.054; overflow 0; 1,365 strong clock drivers in the spread, 494 moved
   * - detailed route and antenna rounds
     - 0 markers after 2 antenna rounds (96 and 3 nets)
     - 0 markers after 3 antenna rounds (158, 12 and 2 diodes)
   * - final, on the flow's extraction
     - +0.096, hold -0.040; west port registers up to +1.412 ns
     - -1.754, hold +0.019; west port registers -0.536 to +0.371 ns
   * - clock root session and the ECO stage
     - 1 root moved 563 um; ECO +0.039, hold -0.324
     - 1 root moved 111 um (``u_completion_merge`` output gate); ECO -0.642, hold -0.106 (typ -0.043) after 3 routing
       rounds; 4 port skew buffers, 3 slew buffers and a load buffer on the ``B_ADDR[2]`` driver, 23 cells sized,
       2 hold cells
   * - hold patch stage, on its extraction
     - +0.027, hold +0.018; 304 delay cells
     - +0.036, hold +0.020 (typ +0.118, slow +0.044); 6 cells sized for setup, 1 driver sized for slew, 4 delay cells;
       0 markers and 0 antenna nets; no pin over a slew or capacitance limit; port registers within -0.337 and
       +0.435 ns (slow)

Metal1 rails
------------

.. list-table:: Worst Metal1 figures at 1.25 times peak power and 125 C, share of the DC limit
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
     - Fifteenth pass
   * - grid maps, VDD
     - 61.9%
     - 80.6% (16 segments over 70%)
     - 90.6% at 530.5 737.1 um (16 segments over 70%)
   * - grid maps, VSS
     - 71.2%
     - 97.4% (21 segments)
     - 66.1%
   * - rail spans, VDD
     - 77.2%
     - 99.4% (5 spans)
     - 112.7% at y 1236.06 um (5 spans); 62.3% without the end-to-end term
   * - rail spans, VSS
     - 63.4%
     - 104.7% (1 span)
     - 152.8% at y 982.80 um (7 spans); 71.4% without the end-to-end term

The groups of delay buffers are gone from the worst places, and the VSS grid maps now pass (``runs/grid_maps_pass15.txt``).
The VDD grid maps got worse at a new place: the worst segment lies at the lower edge of the middle SRAM row beside
the child table's SRAM clock buffer (``sg13g2_buf_8``, 12.8 uW), several gated tree buffers (``sg13g2_buf_16``, 6 to
13 uW) and two rows of signal buffers. This was read from the database and the instance power only; the cause was not
traced further and is not mended. The rail span solve's worst spans are again mostly its end-to-end term (-92.09 uA
against 28.46 uA of cells for VDD, -134.14 uA against 0.23 uA for VSS), which stays in doubt
(``runs/rail_bound_pass15.txt``). Three of the four figures miss the target of 70% and release 1.4's figures, and
both rows stay in ``signoff/pending``.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the clone at ``ac57018`` (``build/signoff15``), on the hold
patch database, ended SIGNOFF PASS with 29 checks (``runs/signoff_pass15_excerpt.txt``):

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Release 1.5
     - Fifteenth pass
   * - setup, slow
     - +0.027 ns
     - +0.036 ns (``u_link_hi/read_pointer[0]`` to the enable of write steering's held gate)
   * - hold, fast
     - +0.018 ns
     - +0.020 ns
   * - port register skew, slow
     - 0.306 ns
     - 0.435 ns (``ho_data[5]``), 0 of 891 over 0.5
   * - electrical
     - 17 of 19 (``B_DIN[31]`` 0.648 ns)
     - 19 of 19, worst slew ``u_parent_table_hi/u_sram/A_ADDR[2]`` 0.543 ns against 0.5952
   * - cell area, power
     - 1,421,018 um2, 78.41 mW
     - 1,401,599 um2, 77.51 mW
   * - DRC, LVS
     - 3 of 3, 13 of 13
     - 3 of 3, 13 of 13

The record check wrote the run's 19 figures to ``runs/signoff.csv`` (``8fae885``). ``signoff run --release`` in the
clone at ``8fae885`` on the same database (``build/signoff15r``) ended SIGNOFF PASS with 30 checks, the record
compared (21 of 21). The project's own checks on the same database:

- ``make views views-check``: 27 passed; tightest at the slow corner ``target out`` (``to_data[2]``, +0.921 ns),
  ``target in`` (``to_ready``, +1.214 ns), ``host in`` (``hi_data[30]``, +1.366 ns).
- ``scripts/check_floorplan.tcl``: 13 passed, 0 failed, 0 open.
- ``make scan-sim scan-sim-cases`` on a netlist written from the database: 16 of 16 chains, and the bad case (a cut
  link on chain 7) fails.
- ``make grid-maps`` and ``make rail-bound``: as in the Metal1 table above; both fail.

Not done
--------

- The Metal1 VDD grid maps and both rail span figures are not mended. The new worst VDD segment was located, and its
  neighbours' power read, but its cause was not traced to a flow step.
- The first hold patch run of this layout was stopped once its setup miss was known, so the layout took two commits:
  ``858f7bd`` for every stage to the ECO stage and ``5a4b021`` for the hold patch stage, which differ only in
  ``flow/eco_hold.tcl``. No clean clone at ``5a4b021`` was built from synthesis.
- The global-route stage ended at -1.682 ns (an ``sg13g2_o21ai_1`` 460 um from its two SRAM loads, on 0.409 pF after
  the antenna round); detailed routing was started on it, and the ECO stage buffered that driver. Why the antenna
  round lengthened the net was not traced.
- The setup repair and the slew sizing of the hold patch stage mend on the routed result what the ECO stage's own
  routing lost. The deeper cause, that the ECO stage moves neighbours of its load buffers and routes all their nets
  again, is not changed.
- The fifth window's loop in ``tb/tb_marquee_ios.sv`` repeats the fourth window's (burst of reads, grid, counting,
  drain). One task for both would take a dozen counters by reference, so the two loops stay apart.
- ``make four-state`` passes on the RTL of ``a7be91e`` (1,539 cycles, no control output X or Z, run at ``f716737``).
- The fifth window judges ``hi_`` and ``to_`` only, and a miss there lowers the run's figure without failing the run
  itself, as in the other windows; the locked goal fails it.
