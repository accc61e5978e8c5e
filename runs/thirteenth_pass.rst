Thirteenth pass: burst ends of writes that end together
=========================================================

A host may send the data of its open writes in any order between exchanges, so the last frames of several writes can
come within a few cycles of each other. Release 1.4 (:doc:`twelfth_pass`) lost ``hi_`` cycles each time they did, and
fewer than one command every four cycles was taken. This pass mends that. Its layout did not reach sign-off.

Cause
-----

Write steering held one burst end at a time. The copy stage cannot finish the last copy of a frame that ends a host
burst while that register is full, and the completion merge took a burst end beside read data at most once every three
cycles, since its side access, merge and retry registers were counted busy together, or inserted it after a wait of 3
cycles. Burst ends so left write steering 3 to 5 cycles apart. When the last frames of several writes came closer
together than that, the copy stage stopped, write steering's two-entry queue filled and ``data_ready`` fell, and the
``hi_`` link queue, which holds commands and data together, stopped ``hi_``.

Fix
---

Write steering now holds up to 5 burst ends, its output register and a queue of 4 behind it, in the order their frames
were copied (``fc35215``). A flush clears the live flag of every queued burst end of its parent, and a dead entry is
dropped as it reaches the register, so a released parent's burst end never reaches the parent's next owner.

With the queue alone, ``hi_`` carried 1.0000, but ``test=mixed_lockstep`` read 0.9990 on ``ti_`` at QUEUE_DEPTH 1, and
the fourth window of ``test=mixed_throughput`` 0.9940, 0.9920 and 0.9980 on ``ti_``. Queued burst ends waited on the
side registers, and each that reached its bound was inserted, which takes a target link cycle. Counting only the
cycles with the side registers free (``fc35215``) left 0.9990, 0.9980 and 0.9990, because queued burst ends still
reached the loop after their writes' statuses or after a run of statuses. The completion merge now lets a burst end
take the side slot in every cycle whose event is read data or empty, since the access and merge registers form a
pipeline of their own. Only a waiting retry blocks it. A merge can fill the retry register only in a cycle in which
the loop moves, and the return mapper then also takes the retry already there, so the register cannot overflow. The
insertion bound is now 7 cycles, counted while no retry waits (``552d321``). The protocol model matches, but it holds
one burst end, so neither the queue nor two burst ends in the side registers at once is checked by it. ``make model``,
``make -C model mutant`` and ``make -C model data`` pass on that commit.

.. list-table:: ``make bench-depths`` and ``make bench-lockstep``, descriptors per cycle, least over the windows
   :header-rows: 1

   * - QUEUE_DEPTH
     - fourth window, ``2e4ccab``
     - fourth window, ``fc35215``
     - fourth window, ``552d321``
     - ``mixed_lockstep``, ``2e4ccab``
     - ``mixed_lockstep``, ``552d321``
   * - 1
     - 0.9520 (``hi_``, 48 stall cycles)
     - 0.9990 (``ti_``)
     - 1.0000
     - 0.9960 (``hi_``)
     - 1.0000
   * - 2
     - 0.9480 (``hi_``, 52)
     - 0.9980 (``ti_``)
     - 1.0000
     - 0.9970 (``hi_``)
     - 1.0000
   * - 3
     - 0.9520 (``hi_``, 48)
     - 0.9990 (``ti_``)
     - 1.0000
     - 0.9980 (``hi_``)
     - 1.0000

The fourth window of ``test=mixed_throughput`` (``7ee2057``) opens 56 writes of 16 blocks and takes their frames four
writes at a time, one frame of each in turn, so that four writes end in four consecutive data cycles once every 64
data frames. It is part of the run whose figure the descriptor rate goal reads. All columns use the bench of
``7ee2057``. At ``552d321`` every window reads 1.0000 on both links at every depth, with 250 commands in each window.

A mutation run on ``fc35215`` left the queue's live flag of one entry held at 1 as a survivor (25 of 30 caught). The
rounds added to ``test=completions`` (``822afaa``) release a write while its burst end waits behind others with the
loop held, and give its parent ID to a new write whose child asks and ends at once. The run catches that mutant on
``552d321``, and the mutation run reads 26 of 30 and 19 of 20 in control (:doc:`../doc/verification`).

Layout
------

The stages ran in a clean clone at 8 threads (``build/flow13``): synthesis to the clock tree with the RTL of
``552d321``, and global route to the final database with the scripts of ``3931887``. Synthesis gives 49,371 cells
without ABC's buffers (twelfth pass 48,584). The global-route stage stopped twice with ``[ERROR EST-0104] inconsistent
parasitics state`` in the sizing after the antenna round. The first stop came after three ``replace_cell`` swaps
inside the incremental route. With the sizing moved ahead of the incremental route and the parasitics estimated again
before each slew buffer (``943bc5a``), the second came after one swap. That sizing now reads placement parasitics
inside the incremental route, and a stop of the resizer there is printed and left to the ECO stage (``3931887``). The
stages before global route do not call these procedures, so their databases were kept, with their dates renewed, and
the third try ran through.

.. list-table:: Stage figures, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Twelfth pass
     - Thirteenth pass
   * - clock tree
     - +0.057, hold +0.093
     - -0.396 (two of the splitter's entry clock gates), hold +0.089
   * - global route, written
     - -0.524, hold +0.082; overflow 0
     - -0.207 (``u_completion_merge/u_out_gate`` enable), hold +0.039; overflow 0
   * - detailed route and antenna rounds
     - 0 markers after 3 antenna rounds (111, 5 and 1 diodes)
     - 0 markers after 3 antenna rounds (148, 11 and 2 diodes)
   * - final, on the flow's extraction
     - -0.067, hold +0.030
     - +0.091, hold -0.011 (1 endpoint); 5 clock pins over 0.150 ns, west port registers up to +0.638 ns from
       their mean at the slow corner

The ECO stage then stopped at its final placement check, after three routing rounds that had ended with 0 markers and
0 antenna nets. Its 14 hold buffers had been padded by one site while they were legalized, and 10 ended beside a
locked neighbour (``DPL-0011`` padding check failed, ``DPL-0033``). The ECO stage now takes the padding off before the
final check (``01d4c06``). That stage, the hold patch stage and the sign-off run were not run again, so this RTL has
no routed and signed-off database yet. Release 1.4's layout (:doc:`twelfth_pass`) holds the RTL before this pass.
