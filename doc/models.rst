Protocol models
===============

The exchange protocol and the completion loop of Marquee-IOS are model-checked in Murphi with Rumur before the tracker
RTL is written. There are two models in ``model/``. The message-level model (``exchange.m``) covers one write as the
host, the block and two targets see it, frame by frame. The cycle-level model (``completion.m``) covers the completion
loop, the live maps, the release step and both ID lists clock by clock. Both are sized at the smallest point where
requests collide, and both undefine every field that is idle so that equal states compare equal.

You run them with::

    make -C model            # both models, fails if either fails
    make -C model mutant     # each mutant must give a counterexample
    make -C model data       # the cycle-level model with one read data frame
    make -C model full       # the cycle-level model with every command writing

The targets need the Debian package ``rumur``, and they fail when it is missing. Each verifier is compiled with
``-O2 -mcx16`` and run with 4 threads, and its output goes to ``build/model/``. The models are not run in CI.

Message-level model
-------------------

The model holds a host, the block, a primary target and a mirror target, one parent ID and exactly as many child IDs
as the first command needs. The first command is a write of 3 blocks in one of three shapes, which the model tries in
turn: split at block 1 and mirrored (four children), unsplit and mirrored, and split and unmirrored. The host sends
its data in two frames, and the first one straddles the boundary. Once the block has taken the first command, the host
sends a second one, an unsplit write of one block. It gets TASK SET FULL until the first parent's IDs are back, and
then it becomes the new owner of the same parent ID and of a child ID that the first command used.

Every target answers each child on its own. It can ask for its whole segment and end with GOOD after its data, end
early with BUSY or CHECK CONDITION before it asks, or end with CHECK CONDITION after it asks and before all of its data
has arrived. In each run one child can also do one odd thing: ask for less and then for the rest, or ask twice,
or hang if it belongs to the first command. The processor can close the first command's exchanges at any time before
its response has left the block and then write RELEASE.

A frame that the receiver's state does not expect is an assertion. The model also checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Every frame that reaches the block names a live ID owned by its own exchange. A RELEASE never frees the new
       owner. A target never gets a command for a child ID whose old exchange it still has open.
   * - Data
     - Every block goes to the child of its own segment and to its mirror. No child gets a block twice. When the host's
       last frame arrives, every child that asked and has not ended has had its whole segment.
   * - Order
     - The host gets at most one XFER_RDY, and only after the block has seen every child ask or end. The host response
       comes after the last child status and, when a host XFER_RDY was sent, after the host's last data frame. The
       merged status is the worst one sent, or CHECK CONDITION after a protocol error.
   * - Deadlock
     - From every state, a state is reachable in which both commands have completed and every ID is back in its list
       (Rumur liveness), and no state other than that one is stuck.

The model leaves out reads and their sequence rewriting, status codes other than GOOD, BUSY and CHECK CONDITION,
rejects other than TASK SET FULL, reset epochs, ABTS frames (closing is one step of the processor), frames that the
fabric repeats, and all cycle timing. Frames toward a target are delivered in the step that sends them, which keeps
their order for each child ID, so the model holds no part inside the block after its parent has completed or been
released.

Cycle-level model
-----------------

The model holds the return path from the cycle that reads the live bit and the child entry (cycle 1 of the return
pipeline) to the merge (cycle 4). The completion table is a two-port memory with a registered read. A read that meets
a write to the same address on the same edge returns, at the checker's choice, the old entry, the new one or zero, and
it is marked so that the model can assert that the merge never uses it. Every event that reaches the access cycle
reads its parent's live bit there, and a clear made by the merge on the same edge is forwarded to it. The model also
holds the live maps, the parent and child tables, the release queue and release step, and both ID lists as circular
queues in two-port memories with their prefetch queues.

Write steering's burst-end output register, the side slot beside it and the retry register are in the model too. A burst end
takes the loop in a cycle whose event at the live check is read data or empty, with its own access and merge
registers, and reads its parent's live bit from the second port with the same forwarding. If its merge would complete
the parent, it writes the entry back unchanged and is inserted again ahead of target frames. A burst end that has
waited 7 cycles without a retry waiting is inserted at once. An inserted burst end reads its parent from the child table. The host output
path is held as the output stage, a link queue of 1 entry, the ``ho_`` port register and the registered taken flag.
``ho_ready`` is chosen freely in every cycle, so ``ho_`` can stall for any number of cycles, and a full path holds
the whole return path as the RTL does. A parent goes into the release queue one cycle after its response is formed,
with the number of host descriptors still ahead of it, and the release step reads its entry only once that number is 0.

There are 2 parent IDs and 4 child IDs, and 3 commands, each unsplit and mirrored, so the third command must reuse IDs
of the first two. The first command writes: its children ask, the loop sends the host transfer-ready, and once the host
has taken it on ``ho_``, its last data frame reaches write steering as a burst end. The other two commands end with
statuses only. One target event enters the loop in each cycle at most, in any cycle, so events on one parent come back
to back, two cycles apart or further apart, and events of two parents interleave. One status in each run is repeated
before the release step has taken its parent. The splitter takes a command at most once every four cycles, and write
the release step can wait up to 2 cycles for a free cycle of the parent table's port.

The model checks that the outstanding count never underflows, that each parent completes exactly once and only after
its last status and its burst end, that the host transfer-ready is sent once, that every ID is in exactly one place
(list, prefetch, or a command), that no list reads and writes one address in one cycle, and that a parent ID is handed
out only with a zero completion entry. It also checks that the loop merges at most one event a cycle, that no burst end
is dropped or merges into a fresh entry, into an entry without the transfer-ready bit or into a parent other than its
own command's, and that the release step reads a parent's entry only after its response has been taken on ``ho_``. An
idle cycle is allowed only while something is in flight, so a state where no rule applies before every command has
been released is reported as a deadlock.

The model leaves out RELEASE over the ring, the merged status value, protocol errors, reset epochs, the port register
and child table access cycles of the return path, TASK SET FULL rejects on ``ho_``, and the parts that write steering
and the east output still hold when a parent goes to the release step, together with write steering's drop of a
waiting burst end for that parent. Only the first command writes, so the model holds one burst end. It does not
check write steering's queue of burst ends behind the output register or the insertion of every burst end while 4 wait
in it, two burst ends in the side registers at once, or a second burst end reaching the full retry register. The host's last data frame reaches write steering only when no burst
end waits there. With 2 parent IDs, and the host's last frame following the transfer-ready, the output path never holds more
than 2 descriptors from statuses alone, so the hold of the return path is reached only with read data.
``make -C model data`` adds one read data frame from slot 0 of the second command, which reaches the hold and puts
the side slot beside read data. It takes about 5 minutes, so ``make -C model`` leaves it out. ``make -C model full``
has every command writing. It runs far past the five-minute budget and was not run on this model.

Results
-------

The figures below come from ``make -C model``, ``make -C model mutant`` and ``make -C model data`` on the models of
commit ``552d321``, each with 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``exchange``
     - passed
     - 1,644,870
     - 5,471,779
     - 23 s
   * - ``completion``
     - passed
     - 1,054,241
     - 3,585,814
     - 38 s
   * - ``completion-data``
     - passed
     - 2,932,530
     - 10,916,161
     - 215 s
   * - ``completion-full``
     - not run
     -
     -
     -
   * - ``completion-forward-one``
     - counterexample
     - 51,055
     - 71,478
     - 1 s
   * - ``completion-no-clear-forward``
     - counterexample
     - 25,689
     - 34,437
     - 1 s
   * - ``completion-side-no-forward``
     - counterexample
     - 214,938
     - 573,971
     - 9 s
   * - ``completion-side-no-retry``
     - counterexample (deadlock)
     - 343,563
     - 1,097,703
     - 21 s
   * - ``completion-release-early``
     - counterexample
     - 140,537
     - 384,530
     - 6 s
   * - ``exchange-no-hold``
     - counterexample
     - 14,167
     - 37,362
     - under 1 s
   * - ``exchange-late-release``
     - counterexample
     - 22,636
     - 61,455
     - under 1 s

The whole of ``make -C model`` takes about 2.7 minutes, including generation and compilation. With several threads
the checker can report a different counterexample of the same fault from one run to the next.

Rules the models had to fix
---------------------------

Each rule below was needed to write the models, and each must stand in the specification or the integration notes.

#. Frames of one exchange arrive in the order in which they were sent, in each direction, and a target sends its
   status last. The fabric never repeats a frame. A status that is repeated after its child ID has been handed out
   again cannot be told apart.
#. A target drops data for an exchange that it has already ended, because the block goes on sending parts to a child
   until it has seen the child's status.
#. The host XFER_RDY is sent by the event that makes every child asked or ended, but only if a child is still
   outstanding. When the last status is that event, no host XFER_RDY is sent and the response goes at once.
#. A child that asked for less, or asked twice, is still sent its whole segment.
#. When a host XFER_RDY was sent, the response and the release wait for the host's last data frame. A completion entry
   whose count is 0 but whose transfer-ready bit is set is held, not fresh. Only an all-zero entry is fresh, and a
   burst end never meets a fresh entry.
#. The parent's live bit is cleared in the completion loop when the response is formed or a RELEASE is merged, not
   at the release step, so that a RELEASE arriving later finds the parent not live and is dropped.
#. The processor may write RELEASE only after it has closed the host exchange and every child exchange, and only if
   the parent's response had not left the block by then. Closing alone is not enough (see below).
#. The live bit is read with the child entry one cycle before the check, so the check forwards a clear made by the
   status one cycle ahead. A status two cycles behind sees the cleared bit without forwarding.
#. The completion loop takes at most one event a cycle and forwards from its last two merges, newest first. A read
   that met a write to the same address is never used.
#. A parent ID is handed out only after the completion loop has written its entry back as zero, and an ID being
   released can be handed out only after it has reached its list.
#. A list pops only an entry that was written on an earlier edge, so it never reads and writes one address together.
#. A command is taken only when the prefetch queues already hold every ID that it needs. Otherwise it gets TASK SET
   FULL, even when the IDs are in the list memory and not yet prefetched.
#. The release step reads the parent entry on the parent table's port B in a cycle in which the splitter does not
   write it. The splitter writes at most one cycle in four, so the RTL's wait is at most 1 cycle. The model lets the
   release step wait 0, 1 or 2 cycles (``WAIT_BOUND`` in ``model/completion.m``), which includes every wait of the
   RTL.
#. The release step returns the child IDs first and the parent ID last.

Counterexamples
---------------

``completion-forward-one`` forwards from one merge back only. In one trace the first command's status for slot 0
arrives two cycles before the host's burst end, which then reads the entry on the edge where the status is written
back. It takes the undefined read as a zero entry and meets a fresh entry, so the held response is lost. In another
trace a child's transfer-ready and the same child's status two cycles later give a second host transfer-ready. The
bench run ``test=completions`` must send a transfer-ready, a status and a burst end on one parent back to back and
two cycles apart, and check for exactly one host XFER_RDY and one response.

``completion-no-clear-forward`` drops the forwarding of a pending clear. A status and its repeat arrive on
consecutive cycles, the repeat reads the live bit before the clear lands, and both are merged. The bench run
``test=completions`` must send duplicate statuses back to back and check that the second is dropped and counted.

``exchange-no-hold`` sends the response at the last child status. In the shortest trace one child asks and then ends
with CHECK CONDITION, its sibling ends early with BUSY, and the host gets its response while it still has all of its
data to send. In longer traces a data frame of the first command reaches the new owner of the parent ID. The bench
run ``test=split_write`` must end every child while the host is still sending and check that the response follows
the host's last data frame.

``exchange-late-release`` lets the processor write RELEASE once it has closed the exchanges, even after the response
has left the block. Both children end early with BUSY, and the processor closes the exchanges while their statuses are
still on their way. The block completes the parent and sends the response, the processor writes RELEASE all the same,
the release step frees the IDs and the second command takes the parent ID. The RELEASE then frees the second
command's parent. The block cannot tell the new owner apart, so this is a rule for the processor in the integration
notes. The bench run ``test=early_status`` must write RELEASE for a parent in the cycles around its
last status and after its release, and check that the RELEASE is dropped and counted and every ID comes back once.

``completion-side-no-forward`` takes the side slot's entry from the table read alone, without the forwarding of the
last two merges. The burst end then merges a read that met the write of the status just ahead of it. The bench run
``test=mixed_throughput`` puts burst ends beside read data while statuses of the same parents arrive.

``completion-side-no-retry`` drops a side-slot burst end whose merge would complete the parent instead of inserting it
again. The parent then never completes and the model deadlocks. The bench run ``test=split_writes`` must end every
child before the host's last frame and check that the response follows it.

``completion-release-early`` lets the release step read a parent's entry as soon as the parent is queued. Its IDs come
back while the response still waits behind a stalled ``ho_``. The bench run ``test=completions`` must hold ``ho_ready``
low over a completion with every ID taken and check that no new command gets the parent's IDs before the response has
left.
