Tenth pass: RTL repairs and release 1.2
=======================================

Release 1.1 (:doc:`ninth_pass`) was built from RTL that broke rules of the interface, of the requirements and of
Fibre Channel in seven cases, and the throughput target was measured for commands alone. This record gives the
failing case of each, the repair, the bench check that fails before it and passes after it, the three attempts that
met the target of one descriptor per cycle in each direction, and the layout of the repaired RTL, built from a clean
clone at one commit.

RTL repairs
-----------

Each row is a reason from a failing test in the sense of the RTL freeze rule of the README. The bench checks were
written from :doc:`../doc/interface` and the failing cases, and each was run on the RTL before its repair, where it
failed with the message given, and after it, where it passed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Cause and repair
     - Bench check, and its message on the earlier RTL
   * - BIST_START during the initialization after a core reset: INIT_DONE rose while BIST ran, and ENABLE opened
       the links during the test
     - ``registers``: an initialization set INIT_DONE although a BIST_START waited. It now sets INIT_DONE only when
       no BIST waits, a waiting BIST also waits for an initialization about to start, and a BIST_START in the cycle
       of the start pulse is ignored as one during BIST
     - ``test=bist_reset``: ``hi_ready 1 and ti_ready 1 723 cycles after BIST_START, before the initialization after
       BIST ended``
   * - A parent's IDs went back to the lists when its response was formed, so with ``ho_`` stalled a new read took
       them and a legal RELEASE of the old parent freed the new exchange
     - ``release_step``, ``link_out``, ``completion_merge``: the release step counts host descriptors formed and not
       yet taken on ``ho_`` and holds each parent until those formed before it have left
     - ``test=completions``: ``child ID 48 handed out again (child command to D_ID 0a0333) before the host response of
       its owner (host OX_ID 031c slot 0) was taken on ho_``
   * - Parts of a released write that waited inside reached a target after its child ID had gone to a new exchange
       there, with RELEASE and after an early status alike
     - ``write_steering``: each held frame keeps its parent, the frames of a parent that goes to the release step are
       dropped (counter 9), and a part already in the output register holds the release until the east output has
       taken it
     - ``test=early_status`` and ``test=split_writes``: ``FCP_DATA of host OX_ID 052a slot 0 (parameter 00000080)
       reached D_ID 0a0777 after the child command of host OX_ID 052b slot 0 took its OX_ID 02b7 there``
   * - After BIST in traffic, a target that still held exchange 0200h open got a new command with OX_ID 0200h
     - ``registers``: the epoch also advances when the ID lists refill after BIST
     - ``test=bist``: ``child command with OX_ID 0200 to D_ID 0a0222, while D_ID 0a0222 still holds its exchange 0200
       open from before a BIST``
   * - At epoch 127, index 511 gave exchange ID FFFFh
     - ``registers``: the epoch runs 1 to 126 and wraps to 1
     - ``test=core_reset`` (125 more core resets, then 512 reads held open): ``OX_ID FFFFh, the unassigned exchange
       ID, handed to a target``
   * - With a command every four cycles, ``hi_`` took 0.75 descriptors a cycle (the host link rate)
     - ``classifier``: a command that waits for the splitter's spacing waits in a slot of its own, and host data
       frames pass it
     - ``test=mixed_throughput``: 0.7500 on ``hi_`` in window 2 (see below)
   * - A core reset asserted at the edge of a table write could change the enable, write enable and address of the
       volume table or an extent bank together, or open the clock gate of another target or host entry
     - ``volume_lookup``, ``extent_lookup``, ``registers``, ``marquee_ios``: see below
     - none, since a zero-delay simulation cannot show it

Every run of the bench also checks now that no exchange ID FFFFh is handed out and that no ID that a target or host
may still hold open from before a BIST comes back. The reference model follows the epoch sequence 1 to 126, advances
it at the end of BIST, returns a completed parent's IDs only once its response has been taken on ``ho_``, and checks
for each target D_ID and OX_ID that no data part of another exchange follows a child command.

Core reset against table writes
-------------------------------

The volume table, the four extent banks, the target and host tables, OWN_PORT_ID and the epoch are kept through a
core reset alone, and the reset is asserted asynchronously. Before the repair the macros' enable, write enable and
address were gates of ``ring_pending``, ``ring_issue``, ``accept`` and ``lookup_valid``, and the clock gates of the
target and host entries and OWN_PORT_ID were enabled by ``write_now``, all cleared by the core reset at any moment.
A reset that fell inside the macro's setup window before the write edge could move all three together, and the data
went to a mixed address.

Now every such control comes from a register that changes only on a clock edge:

- ``u_table_reset_sync`` (``sync2``) turns the core reset into ``table_rst_n``, asserted and released on ``clk``, used
  only as a synchronous reset. The ring access flops of both lookups, ``lookup_valid`` and a new ``command_read``
  (the registered accept) are on it. A new ``command_address`` register without a reset holds the LUN.
- The volume table is driven from ``command_read``, ``command_address`` and the ring access flops, and the ring
  bridge's access registers, which have no reset and are loaded only when a request is taken. The extent banks are
  driven from the ring access flops, ``lookup_valid`` and data registers.
- ``register_write``, a register of ``write_now`` without a reset, and ``epoch_clear`` and ``epoch_step`` enable the
  clock gates of the target and host entries, the host valid bits, OWN_PORT_ID and the epoch.

A reset at any moment can then change only the D input of these registers. Each takes the old or the new value at
the next edge (or resolves a metastable state within the cycle), and the macro or clock gate sees one consistent set
of values for the whole next cycle, so a write under way lands at its own entry or does not happen. The cost is one
cycle of the command path (see Latency).

Left as they are, by reasoning:

- Data registers behind clock gates whose enable is cleared by the core reset (stages 1 and 3 of the volume lookup)
  can take a short clock pulse when the reset meets their enable at the clock edge. They feed the bank address only
  for a read, since a write selects the ring address.
- The ring bridge's ``take_request`` could in theory pulse when a core reset clears ``core_state`` while a new request
  is already seen. A new request needs at least 21 ``ring_clk`` cycles, and a table access ends within about 5
  ``clk`` cycles, so the access registers are stable during every table write.
- The BIST port controls of the collars are cleared asynchronously. They are off outside BIST, and during BIST the
  tables hold test patterns, which are lost anyway.

The crossings check passed with the new synchronizer (8 of 8 items, on the placed database of ``c6233f7`` read as a
final database), with no new ``[[crossing]]`` entry.

Throughput
----------

The requirement is one host command every four cycles while passing one descriptor per cycle in each direction, the
same at every queue depth from 1 to 3. ``test=throughput`` measured only the first half, with children that answer
with a status alone. The new run ``test=mixed_throughput`` offers ``hi_`` a one-block read in the fourth cycle after
the previous command was taken and a write data frame in each other cycle, ``ti_`` a target frame in every cycle,
and keeps both outputs ready. It prints the least of the rates of ``hi_`` and ``ti_`` over two windows of 1,000
cycles, the second after commands offered one cycle early until ``hi_`` stalls. Three repairs were needed, each
found from the run's stall counts and probes of the stalled cycles:

.. list-table:: ``test=mixed_throughput`` at ``QUEUE_DEPTH`` 1, descriptors per cycle
   :header-rows: 1

   * - RTL
     - ``hi_``, windows 1 / 2
     - ``ti_``, windows 1 / 2
     - Cause of the remaining stalls
   * - before the repairs
     - 1.000 / 0.750
     - 0.965 / 0.923
     - a command at the queue head inside the four-cycle spacing held the data behind it, and the registered ready
       lost a cycle for each
   * - command slot in the classifier
     - 1.000 / 1.000
     - 0.966 / 0.931
     - the release step got the parent table's read port only in the command cycles, its queue filled and the
       completion merge held ``ti_``
   * - write steering reuses its last parent entry for a frame of the same parent, and leaves the port
     - 1.000 / 1.000
     - 0.989 / 0.989
     - each write's burst end took a cycle of the return path ahead of ``ti_``
   * - a burst end takes the loop beside a read data event or in an empty slot, and the release queue holds 8
     - 1.000 / 1.000
     - 1.000 / 1.000
     -

``make bench-depths`` runs ``test=throughput`` and ``test=mixed_throughput`` on copies of the RTL at each queue depth
(``scripts/queue_depth_bench.sh``):

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - command interval (cycles)
     - commands back to back from idle
     - mixed descriptors per cycle
   * - 1
     - 4.00
     - 4
     - 1.0000
   * - 2
     - 4.00
     - 5
     - 1.0000
   * - 3
     - 4.00
     - 6
     - 1.0000

Latency
-------

The command slot and the registered volume table controls each add a cycle to the command path, so the first child
is now visible on ``to_`` 10 cycles after its command, the bound itself (every bench run: worst 10 of 10). The return
path is unchanged (worst 6 of 8).

Review of the changed plan
--------------------------

The changed plan (:doc:`../doc/specification`, :doc:`../doc/interface`, :doc:`../doc/models`) was worked through
with concrete cases, without the RTL, for faults that a case can show. Results:

- The plan asked for registered controls of the volume table only, and did not say that their registers must not
  clear asynchronously. The specification now states the rule for every kept table and register, which is what the
  RTL does.
- A poll of STATUS soon after a second BIST_START can read BIST_DONE and BIST_PASS of the previous test while the
  links drain. The RTL was not changed, since this job takes only the repairs above. The interface and integration
  notes now say to read the results once INIT_DONE reads 1 again, which it does only after the new test and its
  initialization.
- ABTS and unsupported host frames behind a waiting command cost ``hi_`` a cycle each. The interface states it.
- The documents differed on the cycle in which held parts are dropped and on which host descriptors a RELEASE waits
  for. They now give one rule.
- The cycle-level model left out the stated bypasses. It now holds the side slot of burst ends with its retry, the
  ``ho_`` output path with a free ready and the release step's wait for the response (:doc:`../doc/models`:
  ``make -C model`` passes, and the three new mutants each give a counterexample). Write steering's copy of its last
  parent entry lies outside the units of the model and is still left out.
- Three contradictions of cycle numbers and the epoch sequence in the review table and the specification were mended.

The cases checked with no fault found were the latency bounds, the parent table read port at full rate, ID
ownership across RELEASE, completion, core reset and BIST, deadlock with ``ho_ready`` held low, the epoch sequence,
INIT_DONE with a BIST_START during initialization, and the first access after each reset.

One fault was found by the mutant run's base run, not by the review: when the release queue grew to 8 entries its
slot-clear vector stayed at 4 bits. Verilator folded slots 4 to 7 onto 0 to 3 and the bench passed, while Yosys
dropped them and ``test=completions`` failed on the RTL as Yosys reads it. The vector was widened (``d625050``) before
the layout, and ``verilator --lint-only -Wall`` now reports only the intended SYNCASYNCNET on ``core_rst_n``.

Build
-----

The build is a clone of ``d625050`` into an empty folder under ``/var/cache/marquee/r14``, placed beside the lock so
that sign-off compares it, with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` with
no other overrides and 8 threads: every stage from synthesis to the ECO stage and the whole sign-off run at that one
commit. A first start at ``0ee47c8`` was stopped during placement when the mutant run showed the slot-clear fault.

Synthesis gives 57,279 cells, 44,786 without ABC's buffers (ninth pass 41,946), for the command slot, the registered
table controls, the release step's counts and 8-entry queue, write steering's parent copy and flush registers, and
the side slot of the completion loop.

.. list-table:: Stage figures of the build, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Stage
     - Ninth pass
     - Tenth pass
   * - clock tree
     - -0.519, hold +0.072
     - -0.686, hold +0.086
   * - global route, written
     - +0.025, hold +0.078; overflow 0
     - -0.154, hold -0.064; overflow 0
   * - detailed route and antenna rounds
     - 0 markers after 2 antenna rounds, 0 nets over the ratio
     - 0 markers after 3 antenna rounds (139, 7 and 1 diodes)
   * - final, on the flow's extraction
     - +0.109, hold +0.033
     - +0.288, hold +0.005
   * - ECO stage
     - ``nothing to fix: final.odb copied unchanged``
     - 3 clock pins over 0.16 ns on one leaf (split, 5 leaf buffers), 16 hold buffers, 1 antenna pin buffered after 2
       routing rounds; +0.288, hold +0.031 on its extraction, 0 markers, 0 antenna nets

The tree stage's worst path is the one that the eighth pass found, from ``to_ready`` to the write pointer of the
target-out queue through a chain of 24 ``rebuffer`` cells. After the global-route stage's repair (-0.546 ns) its
chain check found no chain of three or more on a failing path, and buffering the enable of
``u_link_to/g_entry[0].u_entry_gate`` took the stage to +0.051 ns. The antenna rounds that follow (256 and then 17 diodes, 443 jumpers) left the worst path at -0.154 ns,
from ``u_ring_bridge/access_address_q[1]_reg`` through the ring read data multiplexer to
``u_ring_bridge/response_data_read_data[23]_reg``, where an ``a21o_2`` drives 0.372 pF and the ``a21oi_1`` after it
has a slew of 1.27 ns, and two fast-corner hold endpoints at -0.064 ns. Detailed routing was started on that
database, since the ECO stage sizes setup drivers and repairs hold on the routed database.

Detailed routing took 67 minutes on 8 threads (violations after each iteration 46,606, 22,452, 20,491, 1,013, 6, 1,
0), and the three antenna rounds about 40 minutes more. On the flow's extraction the final stage reads +0.288 ns of
setup at the slow corner and +0.005 ns of hold at the fast corner, at 56% utilization (2,807,175 um2). The ECO
stage found 3 clock pins over its bar of 0.16 ns at the slow corner on one leaf net and 1 net over the antenna ratio,
split the leaf (5 leaf buffers), found 16 hold endpoints after the split and added 16 hold buffers.

Sign-off
--------

The ECO stage ended late: after its third routing round it had 0 router markers and 0 nets over the antenna ratio
(it buffered ``u_link_ti/g_entry[1].entry[179]_reg/SCD``), and on its own extraction +0.288 ns of setup at the slow
corner and +0.031 ns of hold at the fast corner (+0.078 typical, +0.127 slow). ``make signoff`` then started the
whole sign-off run of the ECO database, which was stopped after its first checks (lock, design, size, structure,
placement, antenna and bench passed, antenna with 1 of 1 items), so release 1.2 has no sign-off verdict. While the ECO stage ran, the whole
sign-off was run on the final database before the ECO stage, in an output folder of its own
(``signoff run signoff/marquee_ios.toml -j 6 -D build=build/flow --out build/signoff/final_flow``). Its lines when
work stopped:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    3 of 3 items passed, 80 s
   FAIL  antenna      0 of 1 items passed, 157 s
           fail nets: 1 nets break an antenna rule: u_link_ti/g_entry[1].entry[167] on Metal2 at u_link_ti/g_entry[1].entry[179]_reg/SCD (ratio 210.40, at most 200.00)
   PASS  crossings    6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 498 s
   PASS  slack        39 of 39 items passed, 502 s
   PASS  bench        16 of 16 items passed, 678 s
   PASS  routing      6 of 6 items passed, 1104 s
   FAIL  clocks       13 of 16 items passed, 1106 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.66813 ns (at most 0.5), ho_data[81]_reg/CLK at 3.562, mean 4.231; 126 of 887 port registers over
           fail slew/func/typ_1p20V_25C: 500.36 ps (at most 150), u_link_to/g_entry[0].entry[17]_reg/CLK; 2 of 10276 pins over
           fail slew/shift/typ_1p20V_25C: 500.36 ps (at most 150), u_link_to/g_entry[0].entry[17]_reg/CLK; 2 of 10276 pins over
   PASS  grid         7 of 7 items passed, 1225 s
   PASS  power        4 of 4 items passed, 1296 s
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  macros       19 of 19 items passed, 1875 s
   PASS  lvs          13 of 13 items passed, 2317 s
   PASS  mutants      2 of 2 items passed, 2596 s

lock, design, size, coverage, parasitics, corners, exceptions, constrained and sdc passed as well. DRC and the
record had not ended, and the run was stopped. From its timing reports: setup +0.288 ns slow, +1.824 typical
and +2.546 fast, hold +0.005 ns fast (``ho_data[65]``), +0.034 typical and +0.053 slow. Static drop 0.48% on VDD
(5.70 mV) and 0.47% on VSS.

The antenna net and the clock slew are what the ECO stage mends (it buffers the pin over the ratio and splits the
leaf that the slow pins hang on), so they should pass on the ECO database, which was not judged. The port register
skew is a new miss: the ninth pass read 0.450 ns. 126 of the 887 port registers on ``clk``, among them the ``ho_``
port registers, are clocked about 0.67 ns before the mean at the slow corner, and the ECO stage does not act on port
skew. The cause in the clock tree was not traced. The fast-corner hold of +0.005 ns, on ``ho_data[65]``, leaves no
margin.

Port register skew, second ECO and hold patch
---------------------------------------------

Trace. The tree of ``clk`` was read on the tenth pass's final database with its extraction
(``report_checks -format full_clock_expanded``, and a walk from each clock gate's output to its registers). The
port registers of each link hang below that link's port gate, and their range against the registers' mean at the
slow corner was: ``u_link_hi`` -0.180 to +0.159 ns, ``u_link_ho`` -0.668 to -0.030, ``u_link_ti`` +0.020 to +0.059,
``u_link_to`` -0.247 to +0.475. Both clock gates of ``u_link_ho`` (the port gate and the entry gate) take their clock
from one leaf net of the ungated tree, ``clknet_leaf_0_clk``, fed at the tree's third level over a wire of about
1 mm, with none of the delay buffers that the tree builder put ahead of the other links' gates: their clock pins
read 2.293 ns against 3.143 to 3.200 ns at the other links' port gates. The tree builder balances a gated subtree
against the rest only coarsely, and the ninth pass happened to land within the limit (0.450 ns). The late end of
``u_link_to`` (``to_data[2]`` to ``to_data[12]``, +0.475 ns) is a leaf whose feed from
``clknet_4_13_0_u_link_to/port_clk`` is a routed net of 0.40 pF and 1,658 ohm in the extraction, for pins about
500 um from their driver.

Repair. The ECO stage now delays all clock gates of a link together, by ``buf_4`` cells in series ahead of their
clock pins, one at a time, until the link's port registers are centred within 0.05 ns of the mean at the slow corner
(``flow/port_skew.tcl``, ``3f6664f``). Delaying both gates of ``u_link_ho`` keeps the paths from its entries to its
port registers as they were. Nothing is done for a late link, since only delay can be added. A run of the step alone
on the final database gave three buffers and ``u_link_ho`` -0.344 to +0.294 ns, with setup unchanged (+0.288 ns).

ECO runs, each from the tenth pass's final database (``d625050``) on the extraction that the first ECO stage made of
it, 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - setup slow, ns
     - hold fast, ns
     - port registers, slow
     - outcome
   * - ECO at ``3f6664f`` (hold margin 0.03 ns), ``build/flow/eco``
     - 3 port skew buffers, 5 leaf buffers, 4 hold cells
     - +0.287
     - -0.003 (2 ``u_link_ho`` entries)
     - ``u_link_ho`` -0.288 to +0.350, ``u_link_to`` -0.266 to +0.456
     - 0 markers, 0 antenna nets after 3 routing rounds
   * - ECO at ``83a5e53`` (hold margin 0.06 ns), kept aside
     - 3 port skew buffers, 5 leaf buffers, 15 hold cells
     - -0.383
     - +0.025
     - the same
     - not used: setup lost on the path from ``u_completion_merge/host_valid_reg`` to the enable of
       ``u_link_ho/g_entry[0].u_entry_gate``
   * - hold patch at ``1818d8a`` on the first, ``build/flow/eco/hold``
     - 8 delay cells (``dlygate4sd1_1``) at the endpoints under 0.02 ns at any corner
     - +0.287
     - +0.026
     - as the first
     - 0 markers, 0 antenna nets; typical +1.812 setup, +0.099 hold; slow hold +0.116

The cause of the second run's setup loss was not traced; the margin went back to 0.03 ns and the hold patch stage
(``flow/eco_hold.tcl``, ``make hold``) mends what is left on the routed ECO database, with only the nets of its
new cells routed again. Its endpoints were seven ``u_link_ho`` entries (fast corner, -0.0033 to +0.0194 ns) and
``ho_data[76]_reg/SCD`` (+0.0094 ns).

The whole sign-off was run on the first ECO database (``signoff run signoff/marquee_ios.toml -j 6 -D
build=build/flow/eco_port --out build/signoff/eco_port``, the folder's name then). It ended SIGNOFF FAIL with 26
checks passed. Clocks passed their items, antenna passed, DRC passed (3 of 3, 5,288 s), LVS 13 of 13, gate-level
bench 24 of 24, IR, power, mutants. It failed slack (hold -0.003304 ns at the fast corner,
``u_completion_merge/out_pass_fields[114]_reg/Q`` to ``u_link_ho/g_entry[0].entry[58]_reg/D``, 2 endpoints), the
record (the release 1.1 figures), and antenna and clocks only because the pending rows of their earlier misses
had nothing left under them. Those rows were removed (``d7cb2f2``).

Sign-off of the hold patch database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first whole sign-off run of the hold patch database, in the release clone at ``d7cb2f2`` with the databases
held as built (``make -o``), was cut off by a stop of the machine before its DRC and record had ended, and its build
folder was lost with the machine. Its figures are not used here.

The release was then built again from a clean clone at ``d7cb2f2``, every stage: ``make final eco hold`` with 8
threads (the Makefile's default), then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. The flow stages' inputs at
``d7cb2f2`` are those of ``d625050`` but for the declaration order in ``rtl/link_out.v``, and the synthesis netlist
is byte for byte that of ``d625050`` (``cmp`` of ``build/flow/synth.v`` from both commits). Every stage gave the figures
of the first build: global route +0.051 ns before and -0.154 ns after the antenna rounds (256 and 17 diodes), final
+0.288 ns setup (slow) and +0.005 ns hold (fast) with 0 markers, the ECO stage 3 port skew buffers (``u_link_ho``
-0.344 to +0.294 ns before routing), 5 leaf buffers, 4 hold cells, 1 antenna pin buffered, 0 markers and 0 antenna
nets after 3 routing rounds, +0.287 ns setup and -0.003 ns hold on its extraction, and the hold patch 8 delay cells,
16 nets routed again, 0 markers, 0 antenna nets, +0.287 ns setup and +0.026 ns hold. The ECO stage extracted the
final database itself here, where the first build's ECO runs read the first ECO stage's extraction of it. Detailed
routing took 29.5 minutes on this machine (``route_detailed.log``). Lines of the sign-off run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  crossings    6 of 6 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  corners      12 of 12 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  macros       19 of 19 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  power        4 of 4 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 342 s
   PASS  sdc          21 of 21 items passed, 343 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  routing      6 of 6 items passed, 604 s
   PASS  rtl          6 of 6 items passed, 924 s
   PASS  lvs          13 of 13 items passed, 980 s
   PASS  drc          3 of 3 items passed, 2165 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marquee_ios: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The hold patch database passes the sign-off run: SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and the
record not applicable (``--record`` wrote ``runs/signoff.csv`` and compared nothing). From its report
(``runs/signoff_pass10_hold_excerpt.txt``): setup +0.287 ns at the slow corner (``u_write_steering/stage1_parent[0]_reg``
to the enable of ``u_write_steering/u_slot0_gate``), +1.812 typical and +2.538 fast; hold +0.026 ns at the fast
corner (``u_completion_merge/out_parameter[17]_reg`` to ``u_link_ho/g_entry[0].entry[177]_reg``), +0.099 typical and
+0.116 slow; port register skew on ``clk`` 0.456 ns at the slow corner against 0.5 (``to_data[10]_reg``, the late
leaf of ``u_link_to``), 0.362 typical and 0.292 fast; clock pin slew 112.3 ps at typical; DRC 3 of 3 (862 rules,
2,165 s; density not checked), LVS 13 of 13, antenna 0 nets; static drop 0.475% (VDD) and 0.466% (VSS); power 72.04
mW on ``test=workload``. The run took about 37 minutes at ``-j 12``.

Own checks on the hold patch database of the rebuild, each with exit status 0:

- The floorplan and scan check (``START_ODB`` the scan database, ``PLACED_ODB`` the hold patch database) reads 13
  passed, 0 failed, 0 open.
- The scan shift simulation of its netlist (``scripts/write_netlist.tcl`` into ``build/scan_sim/hold.v``, then
  ``make scan-sim SCAN_NETLIST=build/scan_sim/hold.v``) passes 16 of 16 chains, and ``make scan-sim-cases`` on the same
  netlist ends with its bad case failing as it should (a cut scan input at position 200 of chain 7: 355 wrong bits,
  15 chains passed, 1 failed).
- ``make views views-check`` (``THREADS=2``) writes the 12 views from the hold patch database and reads them back:
  27 passed, 0 failed. At the slow corner the port budgets leave 1.982 ns on ``ho_ready``, 2.039 ns on
  ``ho_data[155]``, 1.570 ns on ``to_ready`` and 0.686 ns on ``to_data[12]`` (target out, 3.264 ns in the block
  against 4.30). ``make views-check-cases`` fails both damaged view sets at the lines that they name.

One own check fails on this layout, and the rail span solve stays open:

- ``make grid-maps GRID_ODB=build/flow/eco/hold/final.odb`` on the sign-off run's ir results (exit status 2,
  ``runs/grid_maps_pass10.txt``): drop
  0.59% (VDD) and 0.58% (VSS) at 1.25 times, against 2%, and every layer but Metal1 at most 18.3% of the 125 C limit,
  but Metal1 at 71.8% on VDD (6 segments over 70%, worst at 784.2, 1719.9 um) and 86.8% on VSS (5 over, worst at
  570.3, 1852.2 um). The ninth pass read 61.9% and 56.5%. Within 12 um of the VSS worst point lie three
  ``sg13g2_buf_16``, ``clkbuf_4_6_0`` and ``clkbuf_4_7_0`` of ``u_splitter/entry[2].entry_clk`` and the repair buffer
  ``place27293``, on the two rows that share the rail at y 1852.2, and 40 um east on the same rail
  ``delaybuf_61_clk`` and ``delaybuf_62_clk`` stand one above the other. That large buffers on rows that share a
  rail cause the miss is drawn from this listing only. The worst VSS segment, 570.20 to 570.98 um, carries 76.3 uA at
  1.0 times in ``ir/VSS.current.csv`` while the segments beside it carry under 1 uA: it holds one cell terminal's
  whole current, since the ir solve draws each cell's current at one terminal point, so how far the rail itself is
  over was not settled. The miss was not mended, since keeping them apart takes the clock
  tree stage and a new layout. ``make grid-maps-cases`` fails both bad inputs as it should.
- ``make rail-bound`` on the same run (exit status 2, ``runs/rail_bound_pass10.txt``): VDD 5 spans over 70% of the 125 C limit, worst 92.2% at 916.54
  to 928.87 um, y 1349.46; VSS 4 spans, worst 83.2% at 610.30 to 622.14 um on the rail at y 1852.20. The ninth pass
  read 120.0% and 85.1%. ``make rail-bound-cases`` fails its bad input as it should.

Both stand in ``signoff/pending``.

Release run
~~~~~~~~~~~

The release clone was moved to ``c15ce0c``, which commits this run's ``runs/signoff.csv`` and changes no input of
the flow, and ``make signoff THREADS=12 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release`` judged the same
databases (make found them up to date): SIGNOFF PASS, 30 passed, with frozen, rebuilt, levels and faults not
applicable, the record 21 of 21 and DRC 3 of 3 in 1,217 s.

At ``3ee9ec5`` the ECO and hold patch stages read their parasitics through one procedure of ``flow/common.tcl``.
``make eco hold`` at that commit, in a clean clone from the release build's final database (``make -o`` on it),
wrote ECO and hold patch DEFs byte for byte equal to the release build's (``cmp``).

Not done
--------

- ``u_link_to`` keeps a late leaf (+0.456 ns at the slow corner against the limit of 0.5 ns); the port skew step
  adds delay only.
- Metal1 at 1.25 times fails the grid maps (86.8% on VSS) and the rail span solve (92.2% on VDD); see above.
- The integration notes' figures of tap currents, clock arrivals and wire lengths are release 1.1's; their port
  budgets, static drop and grid maps give release 1.2's beside them.
- The command path uses all 10 cycles of its bound. The review pointed out that the registered volume table controls
  could take their cycle back if the command slot's registers were on ``table_rst_n``. This was not tried.
- A poll of STATUS after a second BIST_START reads the previous test's BIST_DONE and BIST_PASS until the new test
  starts. The RTL was not changed. The documents tell the processor to read the results once INIT_DONE reads 1 again.
- The mutant run leaves the same survivors as before (15, 22, 27 over all modules and 93 in control logic), for the
  reasons in :doc:`../doc/verification`. No new test was written for them.
- ``make -C model full`` was not run on the extended model, and the models still leave out RELEASE over the ring,
  reset epochs, the parts held in write steering and the east output, and write steering's copy of its last parent
  entry.
- Rule 13 of the models record gives the release step's wait for the read port as 2 cycles, while the specification
  and the RTL give 3. The model keeps 2.
