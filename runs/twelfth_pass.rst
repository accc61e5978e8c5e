Twelfth pass: release port for the release step, registered live check, spread clock buffers
============================================================================================

Release 1.3 (:doc:`eleventh_pass`) left three misses that this pass takes up: ``ti_`` lost cycles in the third window
of ``test=mixed_throughput``, the enable of write steering's output clock gate missed setup through the child live
map and the ECO stage's repair of it broke the port register skew and the slew and capacitance limits, and the
Metal1 rails failed the project's grid maps and rail span solve.

Release step on port B
----------------------

With the write data of several writes interleaved, every host data frame read the parent table on port A, so the
release step had that port only one cycle in four, and the reads of the third window already used those cycles. The
release queue filled after 8 completed writes and the completion loop held ``ti_``.

Port B of the parent table's two macros carried only the splitter's writes, at most one cycle in four. The release
step now reads the parent entry on port B in any cycle in which the splitter does not write, so it waits at most one
cycle, and port A serves write steering alone (``acd6a18``). ``sram_2p_512x32`` takes a parameter that turns on the
read on port B. The child table keeps port B for writes only. In BIST port B only writes, as before. The protocol
model already let the release step wait up to 2 cycles for the table, so it covers the new wait of at most 1, and
``make model`` passes both models on the same commit.

.. list-table:: ``make bench-depths`` and ``make bench-lockstep``, descriptors per cycle, least over the windows
   :header-rows: 1

   * - QUEUE_DEPTH
     - ``mixed_throughput``, ``7173b6d``
     - ``mixed_throughput``, ``acd6a18``
     - ``mixed_lockstep``, ``7173b6d``
     - ``mixed_lockstep``, ``acd6a18``
   * - 1
     - 0.9970 (``ti_``)
     - 1.0000
     - 0.9930
     - 0.9960 (``hi_``)
   * - 2
     - 0.9980 (``ti_``)
     - 1.0000
     - 0.9970
     - 0.9970 (``hi_``)
   * - 3
     - 0.9940 (``ti_``)
     - 1.0000
     - 0.9960
     - 0.9980 (``hi_``)

At ``acd6a18`` both links carry 1.0000 in all three windows of ``test=mixed_throughput`` at every depth, with no stall
or idle cycle. ``test=mixed_lockstep``, in which the third window's four writes end within four frames of each other,
now loses cycles on ``hi_`` only. The eleventh pass traced that loss at QUEUE_DEPTH 2 to write steering's two-entry
queue, which fills while the last frame of each write waits for its burst end to be taken. It was not traced again,
and stays in ``signoff/pending``.

Registered live check
---------------------

The eleventh pass's one failing setup path ran from the copy stage through the 512-bit child live map to the enable
of write steering's output clock gate, whose clock pin is early in the tree. The copy stage now reads the live bits of
all four children of the head frame as the frame loads, on four read ports of the map, and keeps them in registers
that take the same set and clear requests as the map's bits, in the same order. Each register so equals its child's
bit in every cycle, and the send decision starts at a register. No bench check compares the registers with the map
directly. The bench's end-to-end checks of dropped and sent parts, with statuses that end children while their data
are still being sent (``test=split_writes``, ``test=early_status``), pass.

The RTL at ``acd6a18`` passes the bench (16 of 16), coverage (98.6% lines, 97.5% branches) and mutants (26 of 30 at a
bar of 26, 19 of 20 in control) with ``signoff run --only lock,design,bench,coverage,mutants -j 4``, and ``make
four-state``. The new survivor (mutant 16) drops the BIST hold from the enable of the release read on port B, which no
run can show (``doc/verification.rst``).

Spread clock buffers
--------------------

In the eleventh pass's power results every instance over 30 uA is a ``sg13g2_buf_16`` clock buffer on a net over
200 um across (up to 79 uA), and no such buffer on a net under 150 um draws more than 29 uA. Where the Metal1 checks
failed, two or three of them shared one rail between two via stacks, for example three between x 1,199 and 1,223 um on
the rail at y 737.1 um. The global-route stage now first moves each clock ``buf_16`` on a net of 150 um or more until
no other such buffer on a rail that they share lies within 12.5 um of it, one strap pitch, and legalizes the other cells
around them (``flow/clock_spread.tcl``, ``e074d6a``).

Build
-----

The stages ran in ``/work/main`` in ``build/flow12s`` at 8 threads: synthesis to the clock tree with the RTL of
``acd6a18`` (the scripts of those stages are unchanged since), global route to the final database with the scripts of
``e074d6a``, and the ECO and hold patch stages with the scripts of ``1c0255c`` (``make BUILD=build/flow12s
ECO_BUILD=build/flow12s/eco2 hold``). A build from the same tree database without the spread stopped in global
route, because ``flow/groute.tcl`` was edited while that run was reading it, so the spread has no side-by-side
result.

Synthesis gives 48,584 cells without ABC's buffers (eleventh pass 45,943), the four read ports of the child live
map and the live bits' compares among them. ABC inserted 52,510 buffers (12,657 in the eleventh pass), which the flow
removes before placement: the tree database holds 65,836 instances (eleventh pass 65,163). Why ABC buffered four times
as much was not traced.

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Eleventh pass
     - Twelfth pass
   * - clock tree
     - -0.739, hold +0.082
     - +0.057, hold +0.093
   * - global route, written
     - -1.029, hold +0.042; overflow 0 (2 endpoints)
     - -0.524, hold +0.082; overflow 0 (1 endpoint, ``scan_en`` to an antenna diode's input under a maximum delay;
       the worst ``clk`` path -0.133 into ``u_child_table_hi``)
   * - detailed route and antenna rounds
     - 0 markers after 3 antenna rounds (135, 10 and 2 diodes)
     - 0 markers after 3 antenna rounds (111, 5 and 1 diodes)
   * - final, on the flow's extraction
     - -0.917, hold +0.004 (1 endpoint)
     - -0.067, hold +0.030 (1 endpoint, ``u_splitter/reject_valid_reg`` to ``u_child_table_hi/u_sram/A_MEN``)
   * - ECO stage
     - 11 cells sized, 2 clock gate delay cells, 130 hold buffers; +0.006, hold +0.003
     - 2 cells sized, 3 load buffers, 3 port skew buffers, 2 hold buffers, no clock gate delay; +0.099, hold
       +0.023, 0 markers, 0 antenna nets
   * - hold patch stage
     - 30 delay cells; +0.006, hold +0.020
     - nothing under 0.02 ns, database copied unchanged

The first ECO run (``build/flow12s/eco``, scripts of ``e074d6a``) read +0.101 ns and hold +0.023 ns, and its
sign-off run found two SRAM outputs over their 64 fF limit, ``u_parent_table_lo/u_sram/B_DOUT[31]`` at 73.19 fF and
``u_parent_table_hi/u_sram/A_DOUT[5]`` at 65.84 fF (slow). The ECO stage had buffered both, but at the macro's centre,
and the detailed placer moved the buffer 350 um away to the first free site. The ECO stage now puts the buffer at the
pin and lets the cells within 20 um of it move (``1c0255c``). The same run failed crossings, because synthesis no
longer names the nets of the ring bridge's ``request_reg`` and ``acknowledge_reg`` after them, which the
``[[crossing]]`` entry named. The entry now names the registers. That run was stopped after its IR drop check,
before DRC.

Sign-off
--------

``make signoff BUILD=build/flow12s ECO_BUILD=build/flow12s/eco2 THREADS=12 SIGNOFF_FLAGS=--record`` at ``4664e5d`` on
the hold patch database ended::

   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  lvs          13 of 13 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2657 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS marquee_ios: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(``runs/signoff_pass12_excerpt.txt``). Setup is +0.099 ns at the slow corner (+1.699 typical, +2.517 fast), hold
+0.023 ns at the fast corner (+0.074 typical, +0.141 slow). Port register skew is 0.280 ns at the slow corner with no
register over, clock pin slew 94.7 ps at typical, static drop 0.52% (VDD) and 0.49% (VSS), power 75.87 mW on
``test=workload``. The gate-level bench passed 24 of 24 and the equivalence proof 6 of 6. ``signoff run --release
-j 10`` on the same database at ``c007ecc`` ended ``SIGNOFF PASS marquee_ios: 30 passed``, its record check comparing
the 21 figures with ``runs/signoff.csv``.

.. list-table:: Sign-off items that release 1.3 left open
   :header-rows: 1

   * - Item
     - Eleventh pass
     - Twelfth pass
   * - descriptor rate goal
     - 0.997
     - 1
   * - port register skew, slow corner
     - 0.610 ns, 1 register over
     - 0.280 ns, none over
   * - slew and capacitance
     - 11 and 3 pins over
     - none over (worst SRAM output 62.6 fF against 64)

Own checks, each on the hold patch database ``build/flow12s/eco2/hold``:

- The floorplan and scan check reads 13 passed, 0 failed, 0 open.
- The scan shift simulation of its netlist passes 16 of 16 chains, and ``make scan-sim-cases`` fails its bad case
  (chain 7 cut, 368 wrong bits).
- ``make views views-check`` (``VIEW_BUILD=build/flow12s/eco2/hold``, 4 threads) reads 27 passed. The tightest port
  paths at the slow corner are ``to_data[9]`` +0.795 ns, ``hi_data[30]`` +1.337 ns and ``to_ready`` +1.370 ns.
- ``make four-state`` passes (1,539 cycles) on the RTL of ``acd6a18``, and ``make model`` passes both models.
- ``make grid-maps`` fails on Metal1 VSS, 4 segments over 70%, worst 71.2% at 1019.5, 1413.7 um (VDD 61.9%), and
  ``make rail-bound`` fails on VDD, 4 spans over, worst 77.2% (``runs/grid_maps_pass12.txt``,
  ``runs/rail_bound_pass12.txt``).

.. list-table:: Metal1 at 1.25 times peak power and 125 C, against 70%
   :header-rows: 1

   * - Check
     - Eleventh pass
     - Twelfth pass
   * - grid maps, VDD
     - 76.9% (2 segments over)
     - 61.9%
   * - grid maps, VSS
     - 73.9% (4 over)
     - 71.2% (4 over)
   * - rail solve, VDD
     - 129.5% (2 spans over)
     - 77.2% (4 over), 71.8% without the end-to-end term
   * - rail solve, VSS
     - 170.0% (6 over)
     - 63.4%

The spread took the rails shared by several strong clock buffers out of the worst places. What is left sits beside a
single buffer. The worst VSS segment lies at the right end of ``clkbuf_3_7_1_u_write_steering/out_clk`` (1,007.0 to
1,019.0 um on the row at 1,413.7 um), with flip-flops on the same rail, and the worst VDD span without the
end-to-end term lies beside ``clkbuf_4_9_1_clk``. A buffer whose pins end at a via stack sends nearly all its current
through the short rail segment next to that stack. The spread keeps strong buffers apart from each other but not clear
of the stacks, which is the next change to make. The worst VDD span of the solve holds no cell at all: its 67.85 uA
is the end-to-end term alone, while the ir results' largest segment on that rail carries 40.07 uA, so that figure
is in doubt as before. Both checks stay in ``signoff/pending``, and the block is not signed off.

Not done: the database was built in the working tree and not rebuilt from a clean clone, the views of the first
read-back were taken from the first ECO database by mistake and were made again from the hold patch database, and the
Metal1 misses are not mended.
