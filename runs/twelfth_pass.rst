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

The stages ran in ``/work/main`` with ``build/flow12s`` at 8 threads: synthesis to the clock tree with the RTL of
``acd6a18`` and the scripts before ``e074d6a``, which the tree stage does not read, and global route on with the
scripts of ``e074d6a``. A second build from the same tree database without the spread stopped in global route,
because ``flow/groute.tcl`` was changed while that run was reading it.
