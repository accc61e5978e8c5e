Marquee-IOS specification
=========================

Marquee-IOS is the virtual-volume I/O splitter of a SAN switch blade. It is one flat block in IHP SG13G2 with about
31,000 standard cells and twelve SRAM macros, clocked at 117.5 MHz (8.51 ns). Host command descriptors enter on the
west edge. The block looks up the command's volume and extents, cuts the command where it crosses an extent boundary,
copies writes to a mirror target and sends up to four child commands out of the east edge. Responses come back on the
east edge, are mapped to the host exchange, and leave on the west edge, with the children's statuses merged into one
host response. Only frame descriptors pass through the block. Payloads stay in the frame buffers outside.

What is seen at the ports and registers, including every frame format and the outcome wherever two requests meet, is
in :doc:`interface`. This page covers how the block is built: its units, memories, pipelines, clocks, floorplan, power
grid and test structure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Link input
     - ``link_in`` (``u_link_hi``, ``u_link_ti``)
     - port register, registered ready, skid stage and a ``QUEUE_DEPTH`` entry queue
   * - Command limit
     - ``command_limit``
     - counts the commands taken on ``hi_`` that the splitter has not yet taken, and holds ``hi_ready`` low from 5
       of them until 3 are left
   * - Link output
     - ``link_out`` (``u_link_to``, ``u_link_ho``)
     - round-robin arbiter, queue and port register
   * - Classifier
     - ``classifier``
     - sorts host descriptors into commands, write data and unsupported frames, and holds waiting commands in a
       slot and a four-entry queue behind it, so that write data pass them
   * - Volume lookup
     - ``volume_lookup``
     - host table match, volume table read, first and last extent index, range checks
   * - Extent lookup
     - ``extent_lookup``
     - reads both extents of a command from the four banks in one access
   * - Splitter
     - ``splitter``
     - cut and mirror, ID allocation, parent and child entries, child commands and rejects
   * - ID lists
     - ``id_list`` (``u_child_id_list``, ``u_parent_id_list``)
     - free IDs as a circular queue on a two-port macro, with a prefetch queue and a fill after reset
   * - Write steering
     - ``write_steering``
     - reads the parent entry for each host data frame, picks the child by offset, cuts and mirrors, and drops the
       frames that it holds for a parent that goes to the release step
   * - Return mapper
     - ``return_mapper``
     - reads the child entry for each target frame, live check and clear, maps it to the host exchange
   * - Completion merge
     - ``completion_merge``
     - the read, merge and write loop on the completion table, host transfer-ready and response
   * - Live maps
     - ``live_maps``
     - one bit for each parent and each child ID
   * - Release step
     - ``release_step``
     - returns a finished parent's IDs once its host descriptors have been taken on ``ho_``, reading its entry on
       the parent table's port B in a cycle in which the splitter does not write
   * - Ring node and bridge
     - ``ring_node``, ``ring_bridge``
     - the register ring in the ``ring_clk`` domain and its handshake into the core
   * - Registers
     - ``registers``
     - control and status, own port ID, target and host tables, event counters, epoch, initialization and BIST start
   * - BIST
     - ``bist_controller``, ``bist_collar``
     - March C- on all twelve SRAMs through their BIST ports
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``sync2``, ``reset_sync``
     - one for each SRAM type, the clock gate (``sg13g2_slgcp_1``), the two-flop synchronizer and the reset synchronizer

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Read port
     - Write port
   * - Volume table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - volume lookup
     - ring, through the volume lookup
   * - Extent banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - extent lookup
     - ring, through the extent lookup
   * - Child and parent ID lists
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - prefetch
     - release step and fill
   * - Parent table
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2 (one 64-bit entry)
     - write steering (port A), release step (port B)
     - splitter (port B)
   * - Child table
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2 (one 64-bit entry)
     - return mapper
     - splitter
   * - Completion table
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 1
     - completion merge
     - completion merge and clear

On every two-port macro port A reads and port B writes. Port B of the parent table also reads for the release step, in
a cycle in which the splitter does not write; the splitter writes at most one cycle in four, so the release step waits
at most one cycle for the port. In BIST port B only writes.

.. list-table:: Parent table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0, 17:9, 26:18, 35:27
     - child ID of slots 0 to 3
   * - 39:36, 43:40, 47:44, 51:48
     - target index of slots 0 to 3
   * - 62:52
     - boundary B in blocks (0 when the command is not split)
   * - 63
     - mirrored

.. list-table:: Child table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - parent ID
   * - 12:9
     - host index
   * - 28:13
     - host OX_ID
   * - 39:29
     - boundary B
   * - 50:40
     - transfer length L minus 1
   * - 51
     - segment
   * - 52
     - mirror copy
   * - 53
     - split
   * - 54
     - mirrored

The child's slot is {segment, mirror copy}. A parent has (split ? 2 : 1) x (mirrored ? 2 : 1) children.

.. list-table:: Completion table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - outstanding count
   * - 5:3
     - merged status code (0 GOOD to 7 CHECK CONDITION, in the order of :doc:`interface`)
   * - 9:6
     - asked, one bit for each slot
   * - 10
     - host transfer-ready sent
   * - 11
     - host burst done
   * - 15:12
     - zero

An entry that is all zero is fresh. The first event of a parent loads the count from the split and mirrored flags of
the child entry that it read. The entry is written back as zero when the parent completes.

At the slow corner an SRAM read takes 6.4 to 6.7 ns from its clock, out of 8.51 ns. Every read is therefore captured in
a register with no logic in front of it, placed next to the macro's pins. Each macro's ``*_DLY`` pins are tied to 1,
and its functional enables are held off in scan shift.

Pipelines
---------

The latencies below count ``clk`` cycles from the edge that accepts the descriptor, without contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Command path
     - Return path
   * - 0
     - port register, classify into the command slot
     - port register, child table address, epoch check
   * - 1
     - spacing and room check, command taken, table address registered
     - child table access
   * - 2
     - volume table address and enable from registers
     - child entry registered, live check and clear, completion table address
   * - 3
     - volume table access
     - completion table access
   * - 4
     - volume entry registered, extent indexes and checks
     - entry registered, merge, forwarding, write back, host descriptor formed
   * - 5
     - carried to band A, bank addresses
     - output stage
   * - 6
     - extent bank access
     - port register, visible on ``ho_``
   * - 7
     - extent entries registered
     -
   * - 8
     - carried to band B, cut and mirror, first child formed
     -
   * - 9
     - output stage
     -
   * - 10
     - port register, visible on ``to_``
     -

Host write data read the parent entry with its address in cycle 0, access in cycle 1 and the entry registered into a
two-entry queue), and a copy stage then sends one target frame a cycle, primary then mirror, first part first. The
parent table's port A serves write steering alone: the head host data frame reads its parent entry whenever one
waits, accepted or not. A frame of the same parent as write steering's last read takes the entry from a copy of that
read, which is dropped by a write of the entry, by a flush of the parent, by an initialization and by a core reset.
The table's address and enable so depend only on the link's valid flag and the head's RX_ID, not on the accept
decision; the read data are used only after an accepted read.

The copy stage keeps a live bit for each of the four child IDs of the frame in hand. Each is read from the child live
map as the frame loads and then changed by the same set and clear requests that change the map, so it equals the
map's bit in every cycle, and the decision to send or drop a copy reads a register. That decision also enables the
clock gate of the output register toward ``to_``.

The command path uses all 10 cycles of its bound. The command slot and the registered controls of the volume table
each take one, because a command must be able to wait without holding write data behind it, and a core reset must
never reach the table's enable, write enable or address through gates alone. The return path keeps 2 of its 8 cycles
for register stages that placement may need. A queue adds no cycle when it is empty.

Commands that arrive faster than the splitter takes them collect in the command slot and its queue. A host that sends
a burst and then goes on at one command every four cycles keeps that backlog for as long as it keeps that rate, so the
queue must hold it apart from the write data. The command limit bounds the backlog at 5, which fits the slot and its
four entries, and its gap of two between stop and restart keeps a host that has been stopped once below the limit
from then on. It counts a command as it is taken on ``hi_``, from the header bytes at the pins (R_CTL and TYPE), because
a count one cycle later would let a host that offers commands in every cycle take three at a time.

The splitter takes at most one command every four cycles and then sends one child a cycle, so a split, mirrored
command uses exactly four east slots and the east link can stay full. A command is taken in cycle 1 only when the
splitter is sure to have room for its children, because the SRAM reads in flight cannot be stalled.

The completion loop reads an entry in cycle 3, registers it in cycle 4 and writes it back at the end of cycle 4, so
its write lands on the same edge as the read of the event two cycles behind. It forwards from both of its last two
merges, newest first, and ignores a read that met a write to the same address. Read data events use neither the
completion table nor the loop, so a burst-end event from write steering takes the loop in a cycle whose event is read
data or empty, reading the parent's live bit from a second port of the live map, and the target link loses no cycle to
it. The burst end has access and merge registers of its own, so one can take the side slot in every such cycle. A
burst end that would complete its parent, or that has waited 7 cycles for such a slot, and each release from the ring
enter the loop in a cycle that the return mapper leaves free for them. The first kind waits in a retry register, and
no burst end takes the side slot or counts a cycle of its wait while that register is full. The register cannot
overflow, because a merge fills it only in a cycle in which the loop moves, and in that cycle the return mapper also
takes the burst end already waiting there.

The last frames of many writes can reach write steering in consecutive data cycles while the statuses of the same
writes fill the loop, so burst ends can arrive faster than the side slot takes them. Write steering holds up to 9
burst ends (its output register and a queue of 8 behind it) in the order their frames were copied. Once 4 wait in the
queue, the burst end in the output register is inserted at once, in every cycle, ahead of target frames, and the side
slot is not used until the queue is shorter again. The queue then falls by one in every cycle that the loop moves,
except in up to three cycles that go to retries of side merges already under way, while the copy stage adds at most
one. It so stays below 8 while the loop moves, however many writes end together, and the copy stage waits at the last
copy of a burst only while all 9 are full, which takes a loop held by the host output link or the release queue. The
target link gives a cycle to each inserted burst end. A parent that goes to the release step loses its burst ends
from the register and the queue alike. The release step queues up to 8 parents.

Clocks, resets and modes
------------------------

All logic runs on ``clk`` except the ring node and its side of the bridge, which run on ``ring_clk``. The bridge is a
four-phase request and acknowledge handshake through two-flop synchronizers. Its data are held stable from before the
request until the acknowledge returns, so they cross without synchronizers and are bounded by a maximum delay of one
``clk`` period in the constraints. Each crossing ends at a register. The core takes the request's opcode, address and
write data into its own registers in the cycle that it takes the request, and the access logic runs from those
registers on ``clk`` alone. The response is loaded into registers on ``clk`` when the access is done, and the ring side
reads them once the acknowledge has been seen.

Each reset is asserted asynchronously and released through a reset synchronizer in its own domain. The behaviour of a
reset of one domain alone is given in :doc:`interface`. The enable, write enable and address of the volume table and
the extent banks, and the write strobes of the target and host tables, OWN_PORT_ID and the epoch, come only from
registers without a reset, from registers on ``table_rst_n`` (a two-flop synchronizer of the core reset, so that it is
asserted and released on ``clk``) and from the ring bridge's access registers, which have no reset. A core reset so
never moves them inside a clock cycle, and a table write under way either lands at its own entry or does not happen.
The SRAMs' bit masks are tied to all ones.

Registers that load rarely (queue entries, held pipeline data, counters, tables and configuration) are clock gated
through ``clock_gate``, which holds the kit's ``sg13g2_slgcp_1``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``, ``scan_en``
     - Notes
   * - ``func``
     - 8.51 ns
     - 40 ns
     - 0, 0
     - the main mode
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1, 1
     - clock gates open through SCE, resets from their pins, SRAM enables held off

Floorplan
---------

The die is fixed at 1,975.68 by 2,634.24 um (5.204 mm2), a rectangle of width to height 3:4 whose core gave 50%
utilization of macros and cells together at the RTL freeze. The floorplan takes this outline as given and reports the
utilization against it. The macros take 1.52 mm2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1
     - 0.050
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 4
     - 0.600
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 3
     - 0.265
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 4
     - 0.603

Three horizontal logic bands run the whole width from west to east, so that neither 256-bit path crosses a macro.
Band A holds the extent lookup, band B the command path and write steering, band C the return path and completion
merge. The macros sit in rows between the bands with their pin edges facing a band, in R0 above a band (pins down)
and MX below one (pins up), each with a 10 um halo. A vertical channel of about 200 um in the middle joins the bands
and carries the clock trunk.

.. code-block:: text

                north edge: five VDD and five VSS taps on TopMetal2
    +---------------------------------+------+---------------------------------+
    | extent bank 0         pins down |      | extent bank 1         pins down |
    |-------------------------- band A: extent lookup -------------------------|
    | extent bank 2           pins up |      | extent bank 3           pins up |
    | volume table          pins down | chan | parent table lo       pins down |
 hi |-------------------- band B: commands and write data ---------------------| to
    | parent table hi         pins up | nel  | child list              pins up |
    | child table lo        pins down |      | completion table      pins down |
 ho |-------------------- band C: returns and completions ---------------------| ti
    | child table hi          pins up |      | parent list pins up, ring, BIST |
    +---------------------------------+------+---------------------------------+
                south edge: clocks, resets, ring, test and scan pins

The SRAMs are clocked about 1.0 ns ahead of the registers around them at the slow corner. Each SRAM's clock pin is
taken off the tree before it is built and is then fed by its own buffer from an ungated tree net that arrives early
enough, so that the SRAM data inputs meet their hold time of about 1 ns without hold buffers. The lead also adds to
every SRAM read path. The run that chose this is recorded in ``runs/cts_sram_clock.rst``.

The widest row holds two extent banks and the channel: 2 x 784.48 + 200 + 4 x 10 of halo = 1,809 um, which sets the
least core width. The rows stack 191.34 + (191.34 + 219.77) + 2 x 219.77 + 219.77 = 1,261 um of macros, which
leaves the rest of the core height to the three bands. The core size itself is computed by the floorplan script from
the synthesized cell area, and the figures of each run are in ``runs/``.

The ``hi_`` and ``to_`` pins sit at the height of band B, and the ``ho_`` and ``ti_`` pins at the height of band C.
Every other pin is on the south edge. The north edge carries only the supply taps. Signals that cross a macro row
between bands, such as the child table writes from band B and the ID releases from band C, are registered at both ends.

Power grid
----------

VDD and VSS each enter only at five TopMetal2 taps, evenly spaced along the north edge, so all current flows from north
to south. A TopMetal2 strap along the north edge joins the taps. TopMetal1 straps run vertically over the whole core,
TopMetal2 straps cross them horizontally, and stacked vias drop from TopMetal1 to the Metal1 rails in the bands. Metal5
straps are laid only over the macros, where they cross the macros' Metal4 supply pins, so that Metal5 in the bands
stays free for the buses.

The limit is a static drop of 2% per rail at 1.25 times the saturation run's power, which is 1.6% (19.2 mV of
1.2 V) at the run's own power because static drop is linear in current. The first estimate is 150 mW, or 125 mA per
rail. With the current drawn evenly along the 2.47 mm height and fed from the north end, the TopMetal1 straps of one
rail drop I x R / 2. Each rail has TopMetal1 straps 2.5 um wide at a 12.5 um pitch, 20% of the core width, or about 390 um
of metal over a core about 2,600 um tall, so R = 0.021 ohm/sq x 2,600 / 390 = 0.14 ohm and the drop is 8.8 mV.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Drop at 150 mW
   * - TopMetal1 straps
     - 2.5 um at a 12.5 um pitch for each rail
     - 8.8 mV
   * - north TopMetal2 strap
     - 10 um, taps about 390 um apart, up to 12.5 mA each way
     - 1.8 mV
   * - TopVia2 under the north strap
     - about 25 cuts for each strap
     - 0.3 mV
   * - stacked vias to the Metal1 rails
     - 2 cuts for each level, about 34,700 stacks for each rail
     - 0.1 mV
   * - Metal1 rails
     - 0.44 um, at most 6.25 um to a stack
     - under 0.1 mV
   * - total
     -
     - about 11 mV of 19.2 mV

The rest covers uneven current, such as SRAM accesses and the clock tree. TopMetal2 also crosses the core
horizontally, 10 um wide every 200 um. Over each SRAM, Metal5 straps 3 um wide at a 20 um pitch cross its Metal4
supply pins.

The technology LEF gives its DC current limits without a temperature. They equal those of the kit's SG13G2 Process
Specification (Rev. 1.2, section 2.15, Maximum Current Densities), which hold for less than 0.01% failures in 11 years
at 105 C. The grid target is set at 125 C, so every limit is scaled to the same life at 125 C with Black's equation,
MTTF = A J^-n exp(Ea / kT). Equal lifetimes at 105 C (378.15 K) and 125 C (398.15 K) give

.. code-block:: text

   J(125 C) = J(105 C) x exp(-(Ea / (n k)) x (1 / 378.15 K - 1 / 398.15 K))

The kit gives neither the activation energy Ea nor the current exponent n, and the text of a reliability standard was
not available to cite. The check takes Ea = 0.9 eV and n = 1, the top of the activation energies and the bottom of
the exponents usually given for aluminium alloy lines (about 0.5 to 0.9 eV, n from 1 to 2), because a larger Ea and a
smaller n both lower the limit at 125 C. With k = 8.617e-5 eV/K the factor is 0.2497 for every metal, where Black's
own exponent of 2 would give 0.50. The vias take the same factor, since a via fails by a void in the aluminium line
where it meets the via. The 70% bar of the target applies to the limits at 125 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit at 105 C
     - Limit at 125 C
   * - Metal1
     - 1 mA/um
     - 0.250 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.499 mA/um
   * - TopMetal1
     - 15 mA/um
     - 3.75 mA/um
   * - TopMetal2
     - 16 mA/um
     - 4.00 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.0999 mA/cut
   * - TopVia1
     - 1.4 mA/cut
     - 0.350 mA/cut
   * - TopVia2
     - 10 mA/cut
     - 2.50 mA/cut

At 1.25 times 125 mA, a north tap carries 31 mA, or 15.6 mA each way in the 10 um strap (39% of the TopMetal2 limit at
125 C), a TopMetal1 strap about 1 mA (11%), a TopVia2 cut about 0.16 mA (6%) and a cut of the via stacks about 2 uA
(2%). The Metal1 rails set the TopMetal1 pitch. A rail carries the current of the cells between two stacks, and where
they were 50 um apart the worst rail segment of the measured power map came to 119% of its limit at 125 C. At 25 um
the eighth pass (``runs/eighth_pass.rst``) read 87% on the VDD rails in the grid maps, so the stacks are now 12.5 um
apart, and the ninth pass (``runs/ninth_pass.rst``) reads 62% (VDD) and 57% (VSS) on the Metal1 rails and at most
19% on every other layer and via. The project's own solve of each rail span from the cells' power (``make
rail-bound``) still puts a few spans over 70% (worst 120% on VDD); the record gives the reasons to think that it
overstates them, and a better solve was not built. The grid is sized again from each measured power.

The rail current is set by the strongest clock buffers, which draw up to 80 uA each where a ``sg13g2_buf_16`` drives a
net over 200 um across. Two or three of them on one rail span put the eleventh pass at 77% (VDD, grid maps) and 130%
(rail solve). The global-route stage therefore keeps every clock ``buf_16`` on a net of 150 um or more at least one
strap pitch (12.5 um) from any other on a rail that they share. The twelfth pass (``runs/twelfth_pass.rst``) then
reads 62% (VDD) and 71% (VSS) in the grid maps, with the worst segment beside a single buffer whose current reaches
the via stack at its end.

Test
----

Every flip-flop is a scan flip-flop, in 16 chains stitched by location. The ``ring_clk`` registers are on chains of
their own, and no chain ends on a synchronizer's first stage. Shift runs at 25 MHz on both clocks.

BIST runs a March C- test on all twelve SRAMs through their BIST ports, started and read back over the ring, as
:doc:`interface` describes. The bench shows it passing on the RTL and the netlists.
