Eleventh pass: host link after a command burst, release 1.3
===========================================================

Release 1.2 (:doc:`tenth_pass`) passed one descriptor per cycle on ``hi_`` only while no command waited in the block.
A host that sends a few commands back to back and then goes on at one command every four cycles leaves a backlog
that the splitter, which takes one command every four cycles, never works off. This record gives the cause, the
repair, the bench window that shows it, what the window still finds on ``ti_``, and the layout of the repaired RTL.

Cause
-----

The classifier had room for one waiting command. After a burst the slot held a command in every cycle, each new
command reached it one cycle before the splitter took the one in the slot, and it then held the write data behind it
in the ``hi_`` link's queue for that cycle. The registered ready of the link turned that into a lost ``hi_`` cycle
for each command. More commands of the burst waited in the link's queue at larger queue depths, so QUEUE_DEPTH 2 and 3
lost more.

Any store for waiting commands is filled by a host that offers commands in every cycle, and a host that then keeps
to one command every four cycles keeps it full for as long as it keeps that rate. A ready that is registered and
the same for every kind of descriptor cannot take the write data in such a state and still stop the next command,
so the backlog must be brought under the store's size once, and kept there.

Repair
------

* ``classifier``: the command slot has a four-entry queue behind it. A command goes into the slot when nothing
  waits and into the queue otherwise, so write data pass every waiting command. ABTS and unsupported frames wait
  until no command waits.
* ``command_limit`` (new): counts the commands taken on ``hi_`` that the splitter has not yet taken, from R_CTL and
  TYPE at the pins. ``hi_ready`` is low from 5 such commands until 3 or fewer are left. The count of 5 fits the slot
  and its queue. The gap of two keeps a host that has been stopped once below the limit while it sends one command
  every four cycles. Counted one cycle later, from the port register, a host that offers commands in every cycle
  would be let through three at a time, and ``test=throughput``'s check of one command every four cycles after the
  first stall read 4.375 cycles by hand count.

The first child still leaves 10 cycles after its command is taken, because a command reaches the slot as before when
nothing waits.

Bench window
------------

``test=mixed_throughput`` has a third window. The block goes idle, the host offers one-block reads in every cycle
until ``hi_ready`` first falls, and the window starts at the edge that takes the held read. Then a read comes in the
fourth cycle after the previous command was taken and a write data frame in every other cycle, from four writes in
turn that join 16 frames apart. ``ti_``'s part starts at its first target frame, 2 cycles later, since the idle block
has no read data before then.

.. list-table:: Third window, from ``make bench-depths`` at ``7173b6d`` (descriptors per cycle in 1,000 cycles)
   :header-rows: 1

   * - QUEUE_DEPTH
     - Release 1.2 RTL: reads back to back, ``hi_``, ``ti_``
     - Release 1.3 RTL: reads back to back, ``hi_``, ``ti_``
   * - 1
     - 4, 0.7450 (255 stall cycles), 1.0000
     - 6, 1.0000, 0.9970 (3 stall cycles)
   * - 2
     - 5, 0.4970 (503), 1.0000
     - 6, 1.0000, 0.9980 (2)
   * - 3
     - 6, 0.6180 (382), 1.0000
     - 6, 1.0000, 0.9940 (6)

Windows 1 and 2 read 1.0000 on both links with both RTLs. The release 1.2 figures are from the same bench on the RTL of
``6801dc5``.

What the window still finds
---------------------------

With the host link at full rate and write data of several writes interleaved, no host data frame reuses the parent
entry that write steering keeps, so each one reads the parent table. That leaves the table's read port one cycle in
four, the cycles in which ``hi_`` carries a command. The release step needs one read for each parent that it releases,
and the reads of this window already complete one parent every four cycles. Each write that completes adds one more,
so the release step's 8-entry queue fills after 8 writes have completed. The completion loop then holds, and ``ti_``
loses a cycle. The trace at QUEUE_DEPTH 1 shows the three ``ti_`` stall cycles 782 to 784 cycles into the window with
the loop's hold high and ``ho_valid`` low, which is the release queue, not the output. With the release 1.2 RTL the
host link ran slower, so the port had room and ``ti_`` read 1.0000.

This needs a change of the release step or of the parent table's ports, which was not made. The mixed throughput
goal is missed and stands in ``signoff/pending``.

With the four writes in the turn from the start (``make bench-lockstep``), their last frames come within four frames
of each other. That run reads 0.9930, 0.9970 and 0.9960 at QUEUE_DEPTH 1, 2 and 3, on ``ti_`` at depths 1 and 3 and on
``hi_`` at depth 2, where write steering's queue filled while several burst ends waited. It is not a sign-off run and
is listed in ``signoff/pending``.

The bench no longer fails ``test=mixed_throughput`` on the figure. It prints it, and the goal in
``signoff/marquee_ios.limits.toml`` judges it, as for the command interval. A failing run stops the coverage and
mutant checks, which are built on the bench's runs, and ``make bench-depths`` and ``make bench-lockstep`` now check
the figure against 1.0 at every depth.

Build
-----

The stages ran in ``/work/main`` with ``build/`` linked to an empty folder: ``make final eco hold`` at 8 threads,
the flow stages at ``7173b6d`` with the global-route change of ``d1b7116``, and the ECO and hold patch stages at
``d1b7116``. Synthesis gives 58,600 cells, 45,943 without ABC's buffers (tenth pass 57,279 and 44,786), for the
command queue and the command limit.

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Tenth pass
     - Eleventh pass
   * - clock tree
     - -0.686, hold +0.086
     - -0.739, hold +0.082
   * - global route, written
     - -0.154, hold -0.064; overflow 0
     - -1.029, hold +0.042; overflow 0 (2 endpoints)
   * - detailed route and antenna rounds
     - 0 markers after 3 antenna rounds
     - 0 markers after 3 antenna rounds (135, 10 and 2 diodes); detailed routing took 36 minutes
   * - final, on the flow's extraction
     - +0.288, hold +0.005
     - -0.917, hold +0.004 (1 endpoint)
   * - ECO stage
     - 5 leaf buffers, 4 hold cells; +0.288
     - 11 cells sized, 2 clock gate delay cells, 130 hold buffers, 15 diodes in 2 routing rounds; +0.006, hold
       +0.003, 0 markers, 0 antenna nets
   * - hold patch stage
     - 8 delay cells; +0.287, hold +0.026
     - 30 delay cells; +0.006, hold +0.020

The first global-route run stopped with GRT-0228 (an edge usage of 65535 on Metal3) at the first move of the second
setup repair inside the incremental route, a buffer removal. With buffer removal left out there, the stage wrote
-1.029 ns on two endpoints.

The one failing endpoint from global route on is the enable of write steering's output clock gate
(``u_write_steering/u_out_gate``). It is ``copy_send``, which needs the child's live bit, so the path runs from the
copy stage in band B through the 512-bit child live map in band C (cells at x 1,470 to 1,710 um) and back to the gate
at x 906 um, and the gate's clock pin is 2.29 ns after ``clk`` while the copy registers are clocked at 4.35 ns. The
live map's read mux is made of ``sg13g2_nand3_1``, the kit's only nand3, each driving 30 to 54 fF at 0.45 to 0.7 ns.
Sizing in the ECO stage took it from -0.917 to -0.643 ns, and the buffer move found nothing. The ECO stage now puts
delay cells ahead of such a gate's clock pin (``d1b7116``). Two (``dlygate4sd3_1`` and ``dlygate4sd1_1``) brought the
enable to +0.081 ns before routing, and the paths from the 145 registers below the gate kept 3.0 ns. The hold repair
that follows added 130 hold buffers on the paths into those registers.

That repair cost two sign-off checks, both open in ``signoff/pending``. The registers below the gate are port
registers, since ``to_ready`` reaches them through the output's free flag, and the delay put them 0.610 ns after the
mean at the slow corner, against 0.5. The hold buffers' wires left two copy registers of write steering over 300 fF
and 11 pins over the slew limit, which the ECO stage does not see, because it checks them before routing. A sizing
pass after the hold repair was tried in a scratch build and found no pin over before routing, so it was dropped.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the hold patch database, started at ``b4e0669`` and again at
``5409214`` once ``signoff/pending`` listed what the first run had found. The first run ended::

   FAIL  electrical   11 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.6097 ns (at most 0.5), u_write_steering/out_seq_cnt[12]_reg/CLK
           at 4.636, mean 4.027; 1 of 894 port registers over
   PASS  drc          3 of 3 items passed, 2243 s
   PASS  lvs          13 of 13 items passed, 1004 s
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL marquee_ios (not signed off): 26 passed; failed: clocks, electrical; open: goals

The second run gave the same figures and ended
``SIGNOFF OPEN marquee_ios (not signed off): 26 passed; open: clocks, electrical, goals``
(``runs/signoff_pass11_hold_excerpt.txt``). DRC took 2,625 s.

Setup is +0.006 ns at the slow corner (+1.739 typical, +2.494 fast), hold +0.020 ns at the fast corner (+0.066 typical,
+0.129 slow). Clock pin slew is 96.7 ps at typical, static drop 0.52% (VDD) and 0.50% (VSS), power 76.58 mW on
``test=workload``. The gate-level bench passed 24 of 24 and the equivalence proof 6 of 6.

Own checks on the hold patch database, each run once at ``b4e0669`` (four-state at ``7173b6d``):

- The floorplan and scan check reads 13 passed, 0 failed, 0 open.
- The scan shift simulation of its netlist (``build/scan_sim/hold.v``) passes 16 of 16 chains, and
  ``make scan-sim-cases`` fails its bad case as it should (chain 7 cut at position 200, 368 wrong bits).
- ``make views views-check`` (``THREADS=2``) reads 27 passed. The slowest port paths at the slow corner are
  ``ho_ready`` +1.123 ns, ``to_ready`` +1.129 ns and ``to_data[15]`` +1.161 ns.
- ``make four-state`` passes (1,539 cycles) on the RTL.
- ``make grid-maps`` fails on Metal1 (76.9% on VDD, 73.9% on VSS against 70%, ``runs/grid_maps_pass11.txt``), and
  ``make rail-bound`` fails (129.5% on VDD, 170.0% on VSS, ``runs/rail_bound_pass11.txt``). Neither was traced on
  this layout.

Not done: the database was built in the working tree and not rebuilt from a clean clone, ``--release`` was not run,
since it allows nothing open, and the Metal1 checks, the port register skew and the slew and capacitance misses are
not mended.

Between the two runs, ``make signoff`` started the ECO stage again at 12 threads, because restoring
``flow/eco.tcl`` from the repository after the scratch build had given it a newer date. It was stopped during the ECO
stage, before it wrote a database, and the dates of the ECO and hold patch outputs were set after their inputs', so
that the second run read the same files as the first.
