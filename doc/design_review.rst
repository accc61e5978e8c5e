Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row below is a case that broke
the plan as it then stood, with the fix that the specification now carries and the test or run that covers it. Rows
R1 to R11 come from the first review of the plan. Rows S1 to S5 come from a second review of the plan and the
requirements. Rows F1 to F4 were found while the specification was written.

Bench runs are named by their plusargs (see :doc:`verification`). A covering test that is not yet written or not yet
passing says so in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Statuses for parents P, Q and P arrive on three consecutive cycles. The third read of P meets the write-back of
       the first on the same edge. The two-port macro has no conflict handling, and forwarding from one merge back
       misses it, so a decrement is lost and P never completes.
     - high
     - The completion loop forwards from both of its last two merges, newest first, and never uses a read that met a
       write to the same address.
     - ``test=completions``; cycle-level model ``model/completion.m``
   * - R2
     - A split mirrored write got a host transfer-ready for each segment, and the second went out before the host had
       sent any data.
     - high
     - One host transfer-ready for the whole transfer, once every child has asked or ended. A child must ask for its
       whole segment, and anything else is a counted protocol error that gives CHECK CONDITION.
     - ``test=split_writes``; message-level model ``model/exchange.m``
   * - R3
     - In an unsplit mirrored write the mirror answers BUSY before it asks for data. The merge waited for both
       children, so the parent and its IDs leaked.
     - high
     - An early status counts as that child's request. Copies to an ended child are dropped. All IDs of a parent are
       released together, and the ring can release a stuck parent.
     - ``test=early_status``; ``model/exchange.m``
   * - R4
     - A split read reached the host as two sequences with the same SEQ_ID and overlapping SEQ_CNT, interleaved.
     - high
     - The return mapper rewrites SEQ_ID to the child's slot. The integration notes require the host port to accept
       two open sequences and offsets out of order.
     - ``test=split_reads``
   * - R5
     - The return path read the completion table in the cycle that registered the child entry holding its address,
       so the cycle table was two cycles short.
     - medium
     - Each SRAM access has a cycle of its own: 6 cycles on the return path and 10 on the command path, against bounds
       of 8 and 10. The command path's last two spare cycles went to the command slot and the registered volume table
       controls.
     - latency assertions in every run without contention; placed timing of the SRAM read paths
   * - R6
     - After a core reset in mid-traffic, old host data for parent 0 and old target data for child 0 were taken by the
       new exchanges that reused those IDs.
     - high
     - Every exchange ID that the block hands out carries a 7-bit reset epoch, which advances when a core reset or a
       BIST ends and runs 1 to 126, and frames of another epoch are dropped and counted.
     - ``test=core_reset``
   * - R7
     - A duplicate status passed the live check because the live bit was cleared only after the merge, so the parent
       completed early.
     - high
     - A child's live bit is checked and cleared in one stage, with forwarding of a clear in flight.
     - ``test=completions``; ``model/completion.m``
   * - R8
     - BIST started during traffic corrupted open exchanges, broke the rule on enables around a change of BIST_EN, and
       left the live bits and tables inconsistent.
     - medium
     - BIST starts only after the links are held not ready and drained, enables are low a cycle each side of a BIST_EN
       change, the test ends with zeros and the core then initializes as after a reset.
     - ``test=bist``; BIST on the routed netlist (gate-level run of ``test=bist``)
   * - R9
     - A ring reset during a table write cleared the bridge's address and data while the core still saw the request,
       so the core wrote zeros to an entry nobody addressed.
     - medium
     - Each reset clears only the bridge's request and acknowledge flags. The data registers have no reset.
     - ``test=ring_reset``
   * - R10
     - Two 402.61 um ID lists side by side did not fit the right column at the planned core width, and the rule of
       flipping left-hand macros rested on a wrong reading of the pins.
     - high
     - The parent list moves to the south row. Macros face their band in R0 or MX, with 10 um halos.
     - floorplan check ``scripts/check_floorplan.tcl`` on the placed database
   * - R11
     - The planned cell area could not hold about 8,500 scan flip-flops of 63.5 um2 with the rest of the cells, and
       SRAM data inputs need about 1 ns of hold at the slow corner.
     - medium
     - The core was sized from the synthesized cell area at the RTL freeze, and the outline is fixed since. The first
       clock tree run chose to clock each SRAM about 1.0 ns ahead of its registers through its own buffer, which
       needs 87 hold cells at SRAM inputs against 725 and an unrepaired miss with the SRAMs on the leaves.
     - ``runs/trial_synthesis.rst``; ``runs/cts_sram_clock.rst`` (hold +0.059 ns slow and +0.015 ns fast after the
       clock tree of the second pass)
   * - S1
     - A host writes 8 blocks from LBA 2,047 on a volume with 1 MiB extents. The boundary lies 512 bytes in, but the
       host's first 2,048-byte frame is steered whole to segment 0's target, which gets 1,536 bytes that belong to
       segment 1.
     - high
     - Write steering cuts a frame that straddles the boundary into two target frames, each naming its part of the
       frame buffer by payload offset and length. A transfer-ready for each segment was not taken, because the second
       one would need the total length in a table that write steering reads.
     - ``test=split_writes``
   * - S2
     - A 1 MiB write is split after 8 blocks. Segment 1's child answers BUSY at once and segment 0's child asks,
       finishes and answers GOOD after 4 KiB. The parent completed and its ID was reused while the host was still
       sending about 510 frames that name it.
     - high
     - When a host transfer-ready was sent, the response and the ID release wait for the host's data frame with end
       of sequence, and the IDs return only once the response has been taken on ``ho_``.
     - ``test=split_writes``; ``model/exchange.m``
   * - S3
     - After power-up the links opened after 512 cycles of initialization while the volume table and extent banks
       held random data, so a write could be sent to a random extent.
     - high
     - ``hi_ready`` and ``ti_ready`` stay low until initialization is done and the ring has set CONTROL.ENABLE, which a
       core reset and BIST_START clear.
     - ``test=core_reset``; ``test=bist``
   * - S4
     - A mirrored write's parent 5 was released over the ring after one child's GOOD, leaving a count of 1 in its
       completion entry. The next owner of parent 5 then completed after its first child's status. A late status of
       the old mirror child also ended an unrelated new child with the same ID.
     - high
     - The release zeroes the parent's completion entry and clears the live bits of its children. The processor must
       close the host exchange and every child exchange before it writes RELEASE (integration notes).
     - ``test=early_status``
   * - S5
     - No table held the transfer length, so the host transfer-ready could not be formed and a short child
       transfer-ready could not be detected.
     - high
     - The child entry keeps the boundary and the length. Room was made by replacing the 24-bit host S_ID with a 4-bit
       index into a 16-entry host table. A command from an S_ID that is not in the table gets CHECK CONDITION.
     - ``test=split_writes``; ``test=errors``
   * - F1
     - A core reset shorter than two ``ring_clk`` periods can be missed by the ring side. The ring then waits for an
       acknowledge while the core waits for the request to fall.
     - medium
     - ``rst_n`` must stay low for at least four ``ring_clk`` periods, and the core side ignores a request until it
       has seen it low after its reset.
     - ``test=core_reset``
   * - F2
     - After a ring reset, the core can still finish the old access and raise its acknowledge, which the ring node
       could take as the answer to its next request.
     - medium
     - The ring node waits for the acknowledge to stay low for eight ``ring_clk`` cycles before it takes a request.
     - ``test=ring_reset``
   * - F3
     - The epoch is kept through a core reset, so it has no defined value at power-up and a four-state simulation
       gives unknown drop decisions and outputs.
     - low
     - The epoch is cleared while both resets are asserted together.
     - four-state simulation ``make four-state`` (``scripts/four_state_reset.sh``)
   * - F4
     - A RELEASE over the ring and the last status of the same parent can reach the completion loop together.
     - medium
     - They are taken in order of arrival at the loop, and the second finds the parent not live and is dropped and
       counted.
     - ``test=early_status``
