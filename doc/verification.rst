Verification
============

The top-level testbench ``tb_marquee_ios`` drives one ``marquee_ios`` through its four descriptor links and its
register ring, as the host port logic, the targets and the blade's processor would, and checks every descriptor that
leaves the block against a transaction-level reference model. It was written from :doc:`interface` alone, without
the RTL, so that the two are independent readings of one specification.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/marquee_ref_model.sv``
     - package ``marquee_ref_pkg``: descriptor fields, status merge order and the reference model class
       ``marquee_ref_model`` (tables, exchanges, identifiers, expected outputs, event counts)
   * - ``tb/marquee_bench_pkg.sv``
     - package ``marquee_bench_pkg``: the host and target agents, their per-exchange plans, the offer queues of the
       input links and the latency checks
   * - ``tb/tb_marquee_ios.sv``
     - module ``tb_marquee_ios``: clocks, resets, the design as ``dut``, the ring master and the twelve runs

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs it once for each entry of ``bench.plusargs`` in
``design.json``::

    signoff run signoff/marquee_ios.toml --only design,bench

A run is named by its plusargs (``test=core_reset``) and passes when its last line is ``BENCH PASS``. On any mismatch
it prints ``BENCH FAIL`` with the reason, the time and the clock cycle, and stops. Every run has a watchdog of 8 ms of
simulated time. ``+seed=N`` replaces the run's seed, which is otherwise taken from the test name, and the bench adds
nothing to the design's parameters. The twelve runs take about 28 s together on Verilator 5.046, and the build takes
about half a minute with four threads.

Each run prints its progress, a line with the number of latency bounds it checked, and ``FIGURE cycles N``. The
saturation run also prints ``FIGURE saturation_start_ns`` and ``FIGURE saturation_end_ns``, which bound its window of
full load, the throughput run prints ``FIGURE command_interval_cycles N`` and ``FIGURE back_to_back_commands N``, and the mixed
throughput run prints ``FIGURE mixed_descriptors_per_cycle X``.

How the bench checks
--------------------

Every run starts from a power-up with both resets asserted together, reads STATUS until INIT_DONE, checks that the
epoch reads 1 and both ID lists hold 512 IDs, programs OWN_PORT_ID, the host and target entries, four volumes and
every extent entry they use, and only then sets ENABLE. Unlisted register bits are written with random data and must
read back as zero. The standard volumes are mirrored with 1 MiB extents (volume 0), plain with 2 MiB extents
(volume 1), mirrored with 1 GiB extents whose map wraps from entry 2,047 to entry 0 (volume 2), and plain with 8 MiB
extents (volume 3).

The hosts and targets follow the protocol of the specification. A host sends its data after the host transfer-ready,
in frames of random size that often straddle the boundary, with random payload offsets and F_CTL bits, and end of
sequence on the last frame only. A target answers each child as the run's plan for that exchange says: ask for its
segment and end with a status after its data, end early, ask wrongly, repeat its status, hold a request or status for
a scripted pattern, or stay silent. Every input is held stable while it is valid and not ready, and ``to_ready`` and
``ho_ready`` are random in some runs. ``scan_en`` and ``scan_in`` are held low, and so is ``test_mode`` apart from
two phases of the BIST run.

The model takes each descriptor in the cycle that the block accepts it and predicts every descriptor that the block
must send. The block's choice of free IDs is not specified, so the model binds a parent or child ID the first time it
sees one, and fails when an ID is handed out while the model still holds it for an open exchange. Each output is
compared in all 256 bits with the prediction, in these orders:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Order checked
   * - Child commands of one command
     - slot order; the children of different commands may come in any order
   * - Target data frames of one child
     - the host's order; the parts and copies of one host frame in the order primary, mirror, first part first
   * - Host frames of one parent
     - transfer-ready before data, read data of one child in the target's order, response after all read data
   * - Frames of different exchanges, and rejects
     - any order

The bench also checks that ``to_`` and ``ho_`` hold valid and the descriptor from the cycle that valid rises until
the transfer, that no output is valid and no input ready during a core reset, and that ``hi_ready`` and ``ti_ready``
stay low whenever ENABLE is known to be off.

A run ends with a drain: it waits until every expected output has been seen, every exchange is answered and every
released ID is back, then checks STATUS (INIT_DONE, epoch, free parent and child IDs) and reads all 32 event counters.
The model counts each event exactly, and where the specification leaves a count open it accepts each value that a
reading of the specification allows (see below). ``BENCH PASS`` is printed only when every output matched and every
exchange that the block accepted was answered, rejected, released over the ring or lost to a reset or BIST.

The two latency bounds are checked in every run. The command bound is checked for a command accepted on ``hi_`` at
edge *c* when no other descriptor was accepted on ``hi_`` or ``ti_`` from edge *c* - 16 until its first child is
taken, ``to_valid`` showed nothing else in that time, and ``to_ready`` and ``ho_ready`` were high at every edge from
*c* on. The first child then counts as visible one cycle before the edge that takes it, and that must be at most
*c* + 10. The return bound is checked in the same way for read data and for the status that completes a parent whose
response is not held for the host's last data frame, with ``ho_valid`` in place of ``to_valid``, no RELEASE written
in the 300 cycles before, and a bound of *c* + 8. Every run starts with a probe (a read and a split mirrored write
with nothing else in flight), so that both bounds are met at least once, and a run in which either was never checked
fails.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it does and checks
     - Covers
   * - ``test=workload``
     - Saturation for 4,000 cycles: a descriptor offered on every input in every cycle and both outputs always ready.
       Every command is a split mirrored write with random headers, every child asks and ends after its data, and idle
       input slots carry frames that the block drops (unsupported, ABTS, other epoch). This is the activity for power.
     - throughput under load, drops
   * - ``test=throughput``
     - One-block reads offered in every cycle to the idle block: counts the commands taken before ``hi_ready`` first
       falls and checks one command every four cycles after that. Then split mirrored writes back to back, each child
       answered with a status alone. Prints the mean interval between accepted commands over 300 commands after the
       first 32.
     - command rate goal
   * - ``test=mixed_throughput``
     - 40 unmirrored writes of 64 blocks opened and asked for, then one-block read commands on ``hi_`` in the fourth
       cycle after the previous command was taken, with write data frames in the other cycles, and a target frame on
       ``ti_`` in every cycle (three read data frames and a status for each read), both outputs always ready. Four
       windows of 1,000 cycles and a fifth of 1,200. The second follows commands offered one cycle early until ``hi_`` stalls (at most
       three), so that the host's grid runs ahead of the block's spacing. Before the third the block goes idle, and
       reads are then offered in every cycle until ``hi_ready`` first falls. The third window starts on ``hi_`` at the
       edge that takes the held read and on ``ti_`` at its first target frame, since the idle block has no read data
       to return before then. Its write data frames come from four writes in turn, which join the turn 16 frames
       apart, so that their last frames come 64 frames apart. The fourth window follows 56 unmirrored writes of 16
       blocks, opened and asked for after the third. Reads are offered in every cycle until ``hi_ready`` first falls
       and then on the grid, and the write data frames come from four writes at a time, one frame of each in turn,
       so that four writes end in four consecutive data cycles once every 64 data frames. It starts 100 cycles after
       the first data frame. The fifth window follows 108 unmirrored writes of 16 blocks, opened and asked for after
       the fourth. Reads are offered in every cycle until ``hi_ready`` first falls and then on the grid, each answered
       by one data frame and its status, and the write data frames come from 16 writes at a time, one frame of each in
       turn, so that 16 writes end in 16 consecutive data cycles. It starts 100 cycles after the first data frame and
       must take 1,200 descriptors on ``hi_``, 300 of them commands, and send 1,200 on ``to_``. Because ``ti_`` is not
       offered in every cycle there, its rates are those of ``hi_`` and ``to_``, and its ``ti_`` counts are printed
       for information. Prints the reads taken back to back and the least of the ten rates, and fails when it is
       below 1.0.
     - descriptor rate goal
   * - ``test=mixed_lockstep``
     - ``test=mixed_throughput`` without its fourth and fifth windows, and with the four writes of the third window in the turn
       from its start, so that their last frames come within four frames of each other. Not one of the sign-off
       runs. ``make bench-lockstep`` runs it at QUEUE_DEPTH 1, 2 and 3.
     - write completions together
   * - ``test=core_reset``
     - A core reset in mid-traffic with a ring write under way. Checks ready and valid low during the reset, status 01h
       for ring accesses during it and during initialization, the epoch one higher, tables kept, counters and ENABLE
       cleared. Descriptors are held on ``hi_`` and ``ti_`` from the first cycle after the reset and are taken when
       ENABLE is set. The old host and targets keep sending frames of the old epoch, which must be dropped and
       counted, while new traffic runs. Host data for every parent ID and a status for every child ID of the new
       epoch must all be dropped, because the live maps were cleared. Then 125 more core resets take the epoch
       through 126 and back to 1 (INIT_DONE polled and ENABLE set after every eighth and the last, the others asserted
       again 40 cycles into the initialization), and 512 one-block reads held open at once use every parent and child
       index, so that an exchange ID of FFFFh would show.
     - R6, S3, F1
   * - ``test=ring_reset``
     - Ring resets in mid-traffic at ten points of a ring write and of a ring read, from the second byte of the
       request to the response, each followed by a request in the first ring cycle after the reset. Checks that a
       write cut while it is received never lands, an answered write always lands, every volume and target entry
       reads old or new and never anything else, the first request after the reset is answered correctly or not at
       all, and no exchange is lost.
     - R9, F2
   * - ``test=completions``
     - Scripted target frames: four requests and four statuses of one parent back to back and two cycles apart,
       statuses of parents P, Q, P on consecutive cycles, two mirrored writes interleaved, duplicate statuses back to
       back, a few cycles apart and after the last status, and the statuses of 16 reads in random order back to back.
       The bench checks that each script reached ``ti_`` with the spacing it asked for. Then 512 reads held open, one
       completed while ``ho_ready`` is low, a new read that must get TASK SET FULL, ABTS and RELEASE of the completed
       parent (dropped and counted by 25), and after ``ho_ready`` rises the response, the IDs back and a new read that
       completes. Then eight rounds with seven IDs free: six one-block writes end their bursts back to back while
       ``ho_`` holds the loop, the fifth is aborted and released, and read statuses (4 in rounds 1 to 4, 6 in rounds 5
       to 8) hold the loop again after the release. The release is checked to return the IDs, and a new write that
       takes the parent ID, whose child asks and ends with CHECK CONDITION, must not be answered before its data.
     - R1, R7
   * - ``test=split_writes``
     - Split mirrored writes with frames across the boundary and frames that end on it, children that ask for less,
       with an offset, or twice, children that end while the host still sends (response held for the last frame), 48
       commands whose lengths set every bit from 1 to 2,048 blocks, answered by early statuses, long split writes of
       128 to 700 blocks, a write of 2,048 blocks split after 8 whose segment 1 ends at once, and unsplit writes up
       to 2,048 blocks. Then 511 reads held open and a one-block write to target 7 whose child ends with GOOD while
       its three parts wait behind a low ``to_ready``: no part may reach target 7 after the command of the new read
       that gets its child ID.
     - R2, S1, S2, S5
   * - ``test=early_status``
     - BUSY and CHECK CONDITION from primaries and mirrors before they ask, a read child that ends without data, and
       every child of a write ending before asking. Then 512 open writes fill every parent ID, one more command gets
       TASK SET FULL, one parent is released over the ring, and the next command must get its parent and child IDs.
       Finally 13 RELEASE writes are swept across the parent's last status so that both orders reach the completion
       loop. Then 510 reads held open, a mirrored one-block write to target entries 7 and 0 whose four data frames and
       ABTS are taken while ``to_ready`` is low, RELEASE of its parent, and a new read to target 7 that gets the
       released child ID: no part of the write may reach target 7 after the new command.
     - R3, S4, F4
   * - ``test=split_reads``
     - Split reads on all four volumes with the target data of both children interleaved and ``ho_ready`` low 30% of
       the time, unsplit reads, and two split reads of 2,048 blocks. Checks SEQ_ID = slot and the rewritten offsets.
     - R4
   * - ``test=errors``
     - Every register kind over the ring, host entries invalid after power-up, unknown addresses (02h), requests for
       later nodes and responses passed on, and requests with an unknown opcode or 12 bytes ignored. Frames naming
       every parent and child ID after power-up, all dropped. Every reject
       case in the order of the table, the accepted commands at each edge, and every kind of dropped host and target
       frame. 128 open split mirrored writes fill every child ID, then TASK SET FULL, CHECK CONDITION ahead of TASK
       SET FULL, and recovery. A counter write clears it.
     - S5, rejects, counters
   * - ``test=bist``
     - BIST_START written under traffic. The links go not ready, every accepted descriptor is finished, STATUS shows
       BIST_BUSY with INIT_DONE low and then BIST_DONE and BIST_PASS with an empty fail mask, accesses other than
       CONTROL and STATUS get 01h, the SRAM tables read zero, and traffic runs again after the volumes are programmed
       anew. A second BIST on an idle block repeats the checks, with counter 28 at 2. Before the first BIST, volumes
       0 to 3 and extent entries 0 to 3 (one in each bank) are written over the ring with ``test_mode`` high. Each
       write must be answered with 00h, and once ``test_mode`` is low again every entry must read as before. A third
       BIST has ``test_mode`` raised for 600 cycles soon after BIST_BUSY is seen, and must end with BIST_DONE,
       BIST_PASS low and a fail mask that is not zero. A fourth BIST, without test mode, must then pass with an empty
       mask, which shows that the fail bits are cleared when a test starts. Right after bring-up, four reads are held
       open across a BIST, and the new read after it must not get a child OX_ID that a target still holds open.
     - R8, S3, test mode
   * - ``test=bist_reset``
     - A core reset alone with a CONTROL write of BIST_START that completes 30 cycles after the release. STATUS is
       polled until INIT_DONE and ENABLE is then written. INIT_DONE may read 1 only with BIST_BUSY 0 and BIST_DONE 1,
       and ``hi_ready`` and ``ti_ready`` must stay low from the release until the initialization after the BIST has
       ended.
     - R8, S3

R5 is covered by the latency bounds in every run. R10 and R11 concern the floorplan and the cell area and are not
bench matters.

Choices where the specification is open
----------------------------------------

Where the specification allows more than one outcome, or does not say, the bench does the following.

.. list-table::
   :header-rows: 1

   * - Case
     - What the bench accepts
   * - Every child of a write ends before the last one has asked
     - a host transfer-ready followed by the response after the host's last frame, or the response alone
   * - Header fields of host transfer-ready, response and reject that the specification does not list (CS_CTL,
       SEQ_ID, DF_CTL, SEQ_CNT, Parameter)
     - zero
   * - Header of a reject
     - as a host response, with D_ID the command's S_ID and RX_ID FFFFh
   * - CS_CTL and DF_CTL of target data frames
     - the host sends them as zero, so either reading passes
   * - Read data bits 255:216, which are both "as received" and "zero on output"
     - the targets send them as zero
   * - Unsupported target frame that names no live child of the current epoch
     - counted by 17, 18 or 19, with the three adding up to every target frame dropped
   * - Status that loses the race to a RELEASE
     - counted by 16 or 18
   * - Data parts of a child that ended or whose parent was released, still queued when that happens
     - sent (counter 7) or dropped (counter 9), but never after a new command with the same OX_ID to that target
   * - Commands rejected with TASK SET FULL that would have been split or mirrored
     - counted by counters 1 and 2 or not
   * - Rejects and counter 22
     - counted or not (the specification leaves them out of it, and the bench does not check that)
   * - Ring read of counter 26
     - the value may leave out the access that reads it
   * - Ring access under way when a core reset comes
     - status 01h with the access done or not, or status 00h with the access done
   * - OWN_PORT_ID through a core reset
     - not checked, written again after the reset
   * - Epoch over BIST
     - one higher, taken at the end of the test; the first IDs handed out after it must carry it
   * - Table contents after a BIST that failed
     - not checked beyond their reserved bits, and written again before use
   * - Fail mask of a BIST during which ``test_mode`` was high
     - any mask that is not zero, with BIST_PASS low
   * - Registers other than the SRAM tables over a phase with ``test_mode`` high and ``scan_en`` low
     - kept, as in functional mode
   * - Request sent in the first ring cycle after a ring reset
     - a correct response or none

Not covered
-----------

* A ring write to a table entry that a command in flight uses. Ring writes during traffic go to other entries.
* Counter wrap at 2^32, BIST_START during BIST, and a request that reaches a busy node.
* A core reset that meets a table write at the clock edge, which a zero-delay simulation cannot show.
* The back-to-back command count against a stated value, since the bench cannot read ``QUEUE_DEPTH``. ``make
  bench-depths`` prints it at each depth.
* Ring reads of a table while ``test_mode`` is high, whose data the specification leaves open, and traffic in test
  mode.
* A transfer-ready from a read child, which the specification leaves unchecked.
* Host transfer-ready or response frames sent by a host, and commands sent by a target.
* Scan shift and four-state simulation, which have scripts of their own, and gate-level runs, which the sign-off
  command makes from these runs. No netlist was there to run them on when these results were taken.

Results
-------

The runs below were made on the RTL of commit ``a7be91e`` (``QUEUE_DEPTH`` 1) with the bench that these results are
committed with, in the fifteenth pass's sign-off run (``runs/fifteenth_pass.rst``), which ran the bench, coverage and
mutants with the rest of the sign-off. The earlier table, from the RTL of ``552d321`` and the bench before the fifth window
(``runs/thirteenth_pass.rst``), differed only in ``test=mixed_throughput`` (18,145 cycles), ``test=early_status``
(28,387) and ``test=errors`` (39,099). The checks that each repair of release 1.2 added failed on the RTL before it, as
``runs/tenth_pass.rst`` gives. The third window of ``test=mixed_throughput`` read 0.7450 on ``hi_`` on the RTL of
release 1.2, and 0.9970 on ``ti_`` on the RTL of release 1.3 (``7173b6d``). Its fourth window read 0.9520, 0.9480 and
0.9520 on ``hi_`` at QUEUE_DEPTH 1, 2 and 3 on the RTL of release 1.4 (``2e4ccab``), and its fifth window read
0.9583, 0.9592 and 0.9617 (1,150, 1,151 and 1,154 of 1,200 on ``hi_``) on the RTL of release 1.5 (``552d321``). The check that a released
parent's waiting burst end never reaches its next owner (``test=completions``) catches the mutant that holds one
queue entry's live flag at 1. The mutation run lists it as caught by that run without its message, and the same
mutant on the RTL of ``fc35215`` ended::

    BENCH FAIL: ho_: host response before the parent completed (host OX_ID 0537, held for the host's last data frame: 1) (at 166485.4 ns, cycle 19564, test completions)

The three runs that read back volume entries (``test=core_reset``, ``test=ring_reset`` and ``test=errors``) failed on
the RTL before commit ``d4061d9``, because VOLUME reads returned the random data written to bits 62:28, which the
register map says read as zero::

    BENCH FAIL: ring read of 0000 returns b7ff0c89a8020000, with bits set outside 800000000fffffff (test errors)

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - Latency checks (worst)
     - Notes
   * - ``test=workload``
     - pass
     - 16,528
     - 2 commands (10), 2 returns (6)
     -
   * - ``test=throughput``
     - pass
     - 13,948
     - 2 commands (10), 2 returns (6)
     - 6 commands back to back from idle, then 3.88 cycles between commands on average over the next 8; every write got its response without a host transfer-ready
   * - ``test=mixed_throughput``
     - pass
     - 20,810
     - 2 commands (10), 3 returns (6)
     - 1.0000 descriptors per cycle, ``hi_`` and ``ti_`` with no stall or idle cycle in the first four windows, and ``hi_`` and ``to_`` with none in the fifth (``ti_`` stalled in 25 cycles there); the goal judges the figure
   * - ``test=core_reset``
     - pass
     - 44,472
     - 3 commands (10), 2 returns (6)
     - epoch through 126 and back to 1
   * - ``test=ring_reset``
     - pass
     - 47,955
     - 2 commands (10), 2 returns (6)
     - writes cut up to ring cycle 16 were not carried out, later ones were
   * - ``test=completions``
     - pass
     - 34,554
     - 8 commands (10), 2 returns (6)
     -
   * - ``test=split_writes``
     - pass
     - 24,199
     - 2 commands (10), 2 returns (6)
     -
   * - ``test=early_status``
     - pass
     - 28,058
     - 24 commands (10), 3 returns (6)
     - the release came first in 4 of 13 races
   * - ``test=split_reads``
     - pass
     - 16,307
     - 2 commands (10), 3 returns (6)
     -
   * - ``test=errors``
     - pass
     - 39,052
     - 3 commands (10), 2 returns (6)
     -
   * - ``test=bist``
     - pass
     - 74,084
     - 5 commands (10), 5 returns (6)
     - fail mask FFFh after 600 cycles of ``test_mode`` in BIST
   * - ``test=bist_reset``
     - pass
     - 22,286
     - 3 commands (10), 2 returns (6)
     -

The twelve runs simulated for 18.3 s together. With ``--only coverage`` they reach 98.6% of the RTL's lines and
97.7% of its branches (bars 90%).

With ``--only mutants`` they catch 26 of the 30 mutants drawn over all modules (bar 26) and 19 of the 20 drawn in
control logic (bar 14). The bench without its test-mode phases caught 25 of 30. The table write in test mode catches
extent bank 1's functional enable left on in test mode (mutant 13), and the BIST with ``test_mode`` raised catches the
BIST controller's ``test_clear`` inverted (mutant 4), which clears the fail bits in every cycle but the first, so that
the failed test reads as passed. Every run passes with each of the four survivors, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 16
     - the parent table's BIST hold left out of the enable of the release step's read on port B
     - BIST starts only once the release step is idle, and a ring RELEASE is refused from the BIST request until the
       block has been initialized after BIST, so no release read falls in the hold cycles. A read there would also be
       correct with the mutant, and wrong without it.
   * - 18
     - the completion table's BIST read enable stuck at 1 outside test mode
     - The extra reads on the BIST port fall in the write-only March element and in the hold cycles around a change
       of the BIST enable, where no read data are compared. After BIST the table is initialized before the core
       reads it.
   * - 23
     - the BIST controller's wait for ``hi_ready`` and ``ti_ready`` to fall left out
     - A trial run started BIST eight times on an idle block, with one command offered 18 to 25 cycles after the
       last byte of the BIST_START request. One was taken on the last edge at which ``hi_ready`` was high, and the run passed with and without the mutant, so the rest of the wait
       appears to hold BIST back until that command has drained. The trial adds 3 s of run time and catches nothing,
       so it is not part of the bench.
   * - 29
     - the splitter's idle flag no longer waits for its last child table write
     - BIST can then start while that write is under way, but the test writes every entry and the block initializes
       after it, so the entry does not outlive BIST.

The control survivor (mutant 92, numbered 93 in the draws before commit ``acd6a18``) takes the asynchronous reset off ``stage4_child_live`` in the completion merge. The
mutated register keeps its value when the core reset is asserted, and it is still loaded from ``stage3_child_live``
on every clock edge at which ``hold`` is low. No output can show the change. The register is read only in
``stage4_writes`` and ``accepted``, and both AND it with ``stage4_valid``. That flag keeps its reset and is loaded in
the same branch, on the same edges, as ``stage4_child_live``. Whenever ``stage4_valid`` is high, the mutated register
therefore holds the value that the RTL's would. A core reset with a completion in the last stage of the merge,
followed by a completion in the first cycle after the reset, does not show it either, because the new completion
passes through stage 3 and enters stage 4 on the edge that also loads ``stage4_child_live``. In functional mode the
two registers even agree from the first clock edge in reset, since ``hold`` is low and ``stage3_child_live`` is
cleared during the reset, and the reset synchronizer holds the core in reset for at least two clock edges.

The equivalence proof of ``--only mutants`` found no difference in eight steps but did not complete, so the mutant
stays a survivor. You can repeat the model check of ``completion_merge`` alone with ``tests/cases/mutant93/run.sh``,
which takes about 2 minutes with SymbiYosys installed. It writes the mutated copies of the RTL to a temporary folder and
checks them with PDR for any inputs and any order of clock and reset edges, with the clock gates modelled as latches.
On the RTL of ``d625050``, started from zeros, every output of the mutant equals the RTL's in every step (PASS in
95 s), and the same check catches the reset taken off ``stage4_valid`` (FAIL in 31 s). A third proof starts in reset
from any register values and shows that the mutated register holds the RTL's value whenever ``stage4_valid`` is high
(PASS in 2 s). The script
fails unless all three outcomes are as stated. The reset of ``stage4_child_live`` is redundant, so you cannot write a
test that catches this mutant.

The bench was also run with faults injected into the outputs it observes (a flipped SEQ_ID in read data, a child LBA
bit, a response status bit, and one east descriptor in 97 lost), and each fault stopped every run that it touched.
