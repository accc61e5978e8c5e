Integration notes
=================

Marquee-IOS is a hard block of one flat netlist with twelve SRAM macros. It takes host descriptors on its west edge,
sends child commands and write data to the targets on its east edge, and returns their answers to the host on the
west edge. You place it whole, land the chip grid on its north edge, and connect the host port logic, the fabric
interface, the blade's processor (over the register ring) and the test controller. What the block does at its ports is
specified in :doc:`interface`. This page gives what you need to place it, connect it and bring it up.

The block is not signed off. Release 1.6's layout passes the sign-off command, but the project's own Metal1 rail
checks fail on it; each miss is listed in ``signoff/pending`` (What is not signed off, below).

The figures below come from the release build of release 1.1, the ninth pass of ``runs/ninth_pass.rst``: its
ECO database (``build/flow/eco``) and the whole sign-off run on it (``build/signoff/marquee_ios``), both made at
``78a0863``. A figure from a later pass names its run. Releases 1.2 to 1.6 change the RTL behind the same ports,
pins, outline and grid scripts. Release 1.6's layout (the fifteenth pass, ``runs/fifteenth_pass.rst``, built from a
clean clone with the RTL of ``a7be91e`` and the scripts of ``858f7bd`` and ``5a4b021``) was measured for the port
budgets, the static drop and the grid maps, which are given below where they differ. The tap currents, clock arrivals and wire figures below
were not measured again and are release 1.1's.

Outline and placement
---------------------

The outline is fixed at 1,975.68 by 2,634.24 um (5.204 mm2). Place the block unrotated (R0), so that the host links
face west, the target links face east, and the supply taps face north toward the core pads' grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 1,975.68 x 2,634.24 um, origin at the lower left corner
   * - Core
     - (20.16, 22.68) to (1,955.52, 2,611.98) um
   * - Margin between outline and core
     - 20.16 um on the west and east, 22.68 um on the south and north
   * - SRAM macros
     - 12, each with a 10 um halo inside the core

The block's cells, SRAMs and grid lie inside the core, and only the pin wires cross the margin. The block was checked
on its own by the kit's DRC deck (release build's sign-off run), so your shapes outside the outline need only the
kit's spacing rules to it.

Pins
~~~~

Every signal pin is a rectangle on the outline, 0.20 um wide and 0.72 um deep, on a 0.84 um grid. Positions are pin
centres from the lower left corner of the outline, read from the pins of the release build's ``final.odb``. The exact position of each bit is in the DEF of the build you receive. The north edge has no
signal pins.

.. list-table:: West edge (x = 0), Metal3
   :header-rows: 1

   * - Ports
     - Pins
     - Span in y (um)
   * - ``hi_valid``, ``hi_ready``, ``hi_data[255:0]``
     - 258
     - 1,224.30 to 1,702.26
   * - ``ho_valid``, ``ho_ready``, ``ho_data[255:0]``
     - 258
     - 264.18 to 742.14

.. list-table:: East edge (x = 1,975.68 um), Metal3
   :header-rows: 1

   * - Ports
     - Pins
     - Span in y (um)
   * - ``to_valid``, ``to_ready``, ``to_data[255:0]``
     - 258
     - 1,224.30 to 1,702.26
   * - ``ti_valid``, ``ti_ready``, ``ti_data[255:0]``
     - 258
     - 264.18 to 742.14

.. list-table:: South edge (y = 0), Metal2
   :header-rows: 1

   * - Ports
     - Pins
     - Span in x (um)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - 113.28 to 1,627.20 (each chain's pair in the table under Scan)
   * - ``clk``
     - 1
     - 898.08
   * - ``ring_clk``
     - 1
     - 908.64
   * - ``ring_rst_n``
     - 1
     - 964.32
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - 1,075.68 to 1,077.60
   * - ``ring_in_frame``, ``ring_in_data[7:0]``, ``ring_out_frame``, ``ring_out_data[7:0]``
     - 18
     - 1,500.96 to 1,517.28

The ``hi_`` and ``to_`` pins face each other at the height of the block's command band, and the ``ho_`` and ``ti_``
pins at the height of its return band, so the 256-bit paths run straight across the die. Keep your port logic at
the same heights to hold the port budgets below.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block uses every routing layer of the kit, so route nothing of the chip over it.

.. list-table::
   :header-rows: 1

   * - Use
     - Layers
   * - Signal wires
     - Metal2 to Metal5 (release build: 1.53, 1.99, 1.09 and 0.93 m), and Metal1 for pin access only, none on
       TopMetal1 or TopMetal2
   * - Supply grid
     - Metal1 rails in the cell rows, Metal5 straps over the SRAMs, TopMetal1 straps 2.5 um wide at a 6.25 um pitch
       (alternating VDD and VSS) over the whole core, TopMetal2 straps 10 um wide at a 100 um pitch across it, and the
       two north TopMetal2 straps that carry the taps

Supply taps
-----------

VDD and VSS each enter the block at five TopMetal2 taps along the north edge. Each tap is a pin 20 um wide and 10 um
tall on its rail's north strap. The taps are one fifth of the core width apart (387.07 um) and are made by
``flow/pdn.tcl``. The positions below are the pins of the release build's ``final.odb``, the same as in every
pass since the third.

.. list-table::
   :header-rows: 1

   * - Tap
     - Centre x (um)
     - VDD pin y (um)
     - VSS pin y (um)
   * - 1
     - 213.70
     - 2,591.98 to 2,601.98
     - 2,576.98 to 2,586.98
   * - 2
     - 600.77
     - same
     - same
   * - 3
     - 987.84
     - same
     - same
   * - 4
     - 1,374.91
     - same
     - same
   * - 5
     - 1,761.98
     - same
     - same

Land the chip grid on all ten taps. Note that the VSS strap runs 5 um south of the VDD strap on the same layer, so in
every pass so far a TopMetal2 wire from the north edge to a VSS tap would have to cross the VDD strap. The
VSS taps cannot be reached that way as the grid stands, and this is open in the block (see the last section). Only
the two ends of the VSS strap (x from 27.66 to 52.66 um and from 1,912.66 to 1,937.66 um) lie clear of the VDD strap,
and they are not pins, so the block's ir results do not cover a feed there.

The current of each tap below is taken from the ir results of the release build's sign-off run
(``build/signoff/marquee_ios/ir``, 73.62 mW at the typical corner over the saturation window of ``test=workload``,
which is the peak load) by ``scripts/tap_currents.py``. That run writes the current of every resistor of each rail's
grid, and a tap's current is the sum over the resistors that leave its pin. The five taps of each rail add up to
61.35 mA, which is 73.62 mW at 1.2 V.
Static current scales linearly with power, so the table gives 1.25 times those currents.

.. list-table:: Tap currents at 1.25 times peak power
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - 1
     - 15.97
     - 16.55
   * - 2
     - 15.95
     - 15.90
   * - 3
     - 14.13
     - 13.99
   * - 4
     - 14.99
     - 14.93
   * - 5
     - 15.65
     - 15.31
   * - total
     - 76.68
     - 76.69

The block's own static drop at 1.25 times peak power is 7.49 mV on VDD and 7.27 mV on VSS (0.62% and 0.61% of
1.2 V, ``runs/grid_maps_pass9.txt``), against a limit of 2% for the block. The drop in the chip grid up to the taps
adds to it, so budget your share of the drop on top of the block's 2%. Release 1.6's layout reads 7.91 mV on VDD
and 7.79 mV on VSS (0.66% and 0.65%, ``runs/grid_maps_pass15.txt``).

Timing model
------------

``make views`` writes a Liberty timing model of the block for each corner, with the block's own parasitics extracted
from its routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Standard cells
     - SRAMs
   * - ``build/views/marquee_ios_slow.lib``
     - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - ``build/views/marquee_ios_typ.lib``
     - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - ``build/views/marquee_ios_fast.lib``
     - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast SRAM view)

The model is written from the functional constraints (``constraints/marquee_ios_func.sdc``), so it describes mode
``func`` only. The scan shift budgets are in ``constraints/marquee_ios_shift.sdc``.

Port budgets
~~~~~~~~~~~~

The block is constrained with the external delays below, which are your share of each port path. Each counts from
the mean arrival of the port's clock at the block's port registers, not from the clock pin. In the release build's
sign-off run that arrival was 3.66 ns after ``clk`` at the slow corner (2.34 ns typical, 1.61 ns fast) and 1.61 ns
after ``ring_clk`` (1.03 ns, 0.70 ns), with every port register within 0.450 ns of the mean. Clock your port logic
at the same time as the block's port registers, or take the difference out of your budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max (min)
   * - ``hi_valid``, ``hi_data``, ``ho_ready`` in, ``hi_ready``, ``ho_valid``, ``ho_data`` out
     - ``clk``
     - 3.4 ns (0)
   * - ``ti_valid``, ``ti_data``, ``to_ready`` in, ``ti_ready``, ``to_valid``, ``to_data`` out
     - ``clk``
     - 4.3 ns (0)
   * - ``ring_in_frame``, ``ring_in_data`` in, ``ring_out_frame``, ``ring_out_data`` out
     - ``ring_clk``
     - 16 ns (0)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 0.4 of the period (3.40 ns in ``func``, 16 ns in ``shift``)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 0.4 of the period (16 ns)
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, see Clocks and resets
   * - ``test_mode``, ``scan_en``
     - none
     - static in each mode

The constraints assume that every input is driven by an ``sg13g2_buf_4`` and that every port carries 10 fF, with
20 fF on the ``to_`` and ``ti_`` ports. Drive the inputs at least as strongly and keep the loads on the outputs
within these, or the budgets no longer hold.

Every port path meets its budget in the release build's sign-off run. Read back from the timing models, the
tightest are ``to_ready`` (+1.273 ns at the slow corner) and ``target out`` (``to_data[1]``, +1.288 ns), see
``runs/views.rst``. In release 1.6's views (``make views views-check`` on the hold patch database, 27 passed) the
tightest at the slow corner are ``target out`` (``to_data[2]``, +0.921 ns), ``target in`` (``to_ready``, +1.214 ns)
and ``host in`` (``hi_data[30]``, +1.366 ns).

Clocks and resets
-----------------

``clk`` runs at up to 117.5 MHz (8.51 ns) and ``ring_clk`` at up to 25 MHz (40 ns), with no phase relation between
them. All logic runs on ``clk`` except the ring node and its side of the bridge, which run on ``ring_clk``. The
constraints take 0.26 ns of setup uncertainty and 0.05 ns of hold uncertainty on each clock, which must cover your
clock's jitter.

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain, so you can release it at any time. Hold ``rst_n`` low for at least four
``ring_clk`` periods (160 ns), so that the ring side always sees it. While the logic behind a port is in reset, the
port takes no transfer.

You can reset one domain alone. The block then does the following (:doc:`interface` gives the detail):

.. list-table::
   :header-rows: 1

   * - Reset
     - Core (``clk``)
     - Ring (``ring_clk``)
     - Ports
   * - ``rst_n`` alone
     - Every open exchange is dropped. The live maps, counters, ENABLE and the BIST results are cleared, the ID lists
       are refilled and the completion table cleared (512 cycles), and the epoch is advanced. The volume, extent,
       target and host tables keep their contents, whenever the reset comes.
     - Keeps running. An access to the core gets status 01h, and one that was under way is finished with 01h. No
       access is carried out twice.
     - ``hi_ready`` and ``ti_ready`` are low from the reset until INIT_DONE and ENABLE are both set. ``ho_valid`` and
       ``to_valid`` are low during the reset.
   * - ``ring_rst_n`` alone
     - Keeps running and loses no exchange. An access that it had started is finished once, and the handshake ended.
     - The ring node returns to idle and drops any frame that it was receiving or sending. It takes the next request
       only after the handshake has ended and eight more ``ring_clk`` cycles have passed.
     - ``ring_out_frame`` is low during the reset. A response cut short reaches your ring master as a frame of fewer
       than 13 bytes, which it must discard. A request in the guard time gets no response.
   * - both together
     - As ``rst_n`` alone, and the epoch is cleared and the host table's valid bits with it.
     - As ``ring_rst_n`` alone.
     - As for each alone.

Because the epoch survives a core reset alone, a frame of an exchange that was open before the reset is dropped and
counted, and never reaches a new exchange with the same ID.

Power-up and programming
------------------------

The volume table and the extent banks are SRAMs that no reset clears, so they hold random data at power-up. The links
stay not ready until the processor has programmed the tables over the ring and set ENABLE. Bring the block up in
this order:

#. Run both clocks and hold ``rst_n`` and ``ring_rst_n`` low together for at least 160 ns. This clears the epoch and
   the host table.
#. Release both resets, in either order.
#. Start the first request frame no earlier than twelve ``ring_clk`` cycles after the release of ``ring_rst_n``. The
   reset synchronizer and the node's guard time take ten, and a frame that begins inside them gets no response.
#. Read STATUS (1001h) until INIT_DONE (bit 0) is set. Until then the core answers every other access with status
   01h. The epoch (bits 22:16) reads 1 after a power-up.
#. Write OWN_PORT_ID (1002h), the host table (1020h to 102Fh) and the target table (1010h to 101Fh).
#. Write all 64 volume entries (0000h to 003Fh), with the valid bit (63) clear on every volume that you do not use,
   and every extent entry (0800h to 0FFFh) that a valid volume reaches.
#. Write CONTROL (1000h) with ENABLE (bit 0) set. ``hi_ready`` and ``ti_ready`` can rise from the next cycles on.

Keep at most one request outstanding on the ring, and time out a request that gets no response. After a core reset
alone, only steps 4 and 7 are needed, because the tables keep their contents. After BIST, steps 4, 6 and 7 are needed,
because the test leaves every SRAM entry zero and so invalid. To change a volume's extents while traffic runs, clear the
volume's valid bit first and set it again afterwards.

Host port logic
---------------

* The block answers every host command with RX_ID = {epoch, parent ID}, and the host's write data must carry that
  RX_ID.
* The host gets one transfer-ready for the whole transfer and must end its data with a frame that has end of sequence
  set. The response is held until that frame has arrived.
* Read data of a split command reach the host as one sequence for each child (SEQ_ID 0 to 3), which can interleave,
  with relative offsets out of order. The host port must accept two open sequences in one exchange.
* Sense data are not passed on. A host response carries only the merged SCSI status.
* Host ABTS frames are dropped and counted. The blade's processor handles aborts and then writes RELEASE, only after
  the host exchange and every child exchange are closed and only if the parent's host response has not been sent.

Target port logic
-----------------

* Frames of one exchange must arrive in order in each direction, a target's status must be its last frame, and the
  fabric must never repeat a frame.
* The block keeps no target RX_ID. Frames it sends to a target carry RX_ID FFFFh, and the target port logic must
  restore the target's RX_ID.
* A child asks for its whole segment in one transfer-ready, so the targets must accept bursts of up to 1 MiB. A second
  transfer-ready from a child, or one for less, is a protocol error that gives the parent CHECK CONDITION.
* A host data frame that straddles an extent boundary is sent as two target frames, each naming its part of the frame
  buffer by payload offset and length. Both parts carry the host's SEQ_CNT, so the target port logic must number each
  target sequence itself.
* A target drops data for an exchange that it has already ended. The block keeps sending to a child until it has seen
  that child's status.

Memory BIST
-----------

The BIST runs a March C- test on all twelve SRAMs through their BIST ports. You start it over the ring by writing
CONTROL with BIST_START (bit 1) set. The block then clears ENABLE, lets the input links go not ready, finishes the
descriptors already accepted and runs the test. Open exchanges are lost, and the epoch advances when the test ends, so
a target that still holds one of them open never gets a new command with its OX_ID. After the test the core
initializes as after a reset, and you program the tables again. INIT_DONE stays 0 from BIST_START until that
initialization has ended, also when BIST_START was written during the initialization after a core reset. Poll STATUS
until INIT_DONE (bit 0) reads 1 again, since BIST_DONE (bit 2) still shows the previous test's result while the links
drain, and then read BIST_PASS (bit 3) and the fail mask (bits 15:4, one bit for each SRAM in the order given in
:doc:`interface`). In the bench run ``test=bist`` a test on an idle block took about 5,400 ``clk`` cycles (46 us) from
the write of BIST_START to the read that showed it done, polling included. Keep ``test_mode`` low while the test runs,
since it holds every SRAM enable off and the test then fails. The release build's sign-off run passed ``test=bist`` on
the routed netlist.

Scan
----

Every flip-flop is a scan flip-flop in one of 16 chains. In scan shift, hold ``test_mode`` and ``scan_en`` high and
both resets high (released), and run ``clk`` and ``ring_clk`` at 25 MHz (40 ns). ``test_mode`` passes each reset
straight from its pin, so a reset asserted during the shift would clear the chains. Chains 0 to 14 shift on ``clk``
and chain 15, which holds the ``ring_clk`` registers, shifts on ``ring_clk``. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``.

The chains below are those of the release build (``build/flow/scan_chains.tsv``, stitched at ``0f2f9b3``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 652
     - 113.28
     - 133.44
   * - 1
     - ``clk``
     - 651
     - 243.36
     - 314.88
   * - 2
     - ``clk``
     - 651
     - 348.00
     - 431.04
   * - 3
     - ``clk``
     - 651
     - 476.64
     - 581.28
   * - 4
     - ``clk``
     - 651
     - 591.36
     - 640.32
   * - 5
     - ``clk``
     - 652
     - 689.28
     - 710.88
   * - 6
     - ``clk``
     - 651
     - 770.88
     - 799.20
   * - 7
     - ``clk``
     - 651
     - 833.76
     - 861.60
   * - 8
     - ``clk``
     - 651
     - 888.48
     - 923.04
   * - 9
     - ``clk``
     - 651
     - 942.72
     - 969.12
   * - 10
     - ``clk``
     - 652
     - 984.00
     - 1,026.72
   * - 11
     - ``clk``
     - 651
     - 1,045.44
     - 1,069.92
   * - 12
     - ``clk``
     - 651
     - 1,115.52
     - 1,193.28
   * - 13
     - ``clk``
     - 651
     - 1,355.52
     - 1,376.16
   * - 14
     - ``clk``
     - 651
     - 1,518.24
     - 1,627.20
   * - 15
     - ``ring_clk``
     - 143
     - 1,011.84
     - 1,015.20

The 16 chains hold 9,911 flops. ``make scan-sim`` shifted a pattern through every chain of the release build's final
netlist and passed (16 of 16), as it did on the ECO database of release 1.1. Only shift is a timed mode of the block. Capture cycles (``test_mode`` high,
``scan_en`` low) are not timed by the block's constraints.

What is not signed off
----------------------

The block is not signed off while any row stands in ``signoff/pending``. Releases 1.1, 1.2 and 1.4 passed the sign-off
command (SIGNOFF PASS, 29 checks), but the project's own rail checks failed on each, and releases 1.3 and 1.5 failed
the command. Release 1.6 passes it (SIGNOFF PASS, 29 checks, and 30 with ``--release``), and the project's own rail checks fail on it
(``runs/fifteenth_pass.rst``). These items stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Twelfth pass (release 1.4)
     - Fifteenth pass (release 1.6)
     - Cause
   * - Metal1 rail segments at 125 C, grid maps
     - 61.9% (VDD) and 71.2% (VSS, 4 over) (``runs/grid_maps_pass12.txt``)
     - 90.6% (VDD, 16 segments over 70%) and 66.1% (VSS) (``runs/grid_maps_pass15.txt``)
     - in release 1.4 the worst segment lies beside one ``sg13g2_buf_16`` clock buffer with flip-flops on the same
       rail; in release 1.6 it lies at the lower edge of the middle SRAM row beside an SRAM clock buffer, several
       gated tree buffers and rows of signal buffers, and the cause is not traced further
   * - Metal1 rail spans at 125 C, own solve
     - 4 VDD spans over, worst 77.2%, or 71.8% without the end-to-end term; VSS worst 63.4%
       (``runs/rail_bound_pass12.txt``)
     - 5 VDD spans over, worst 112.7%, or 62.3% without the end-to-end term; 7 VSS spans, worst 152.8%, or 71.4%
       without it (``runs/rail_bound_pass15.txt``)
     - the worst spans' figures are mostly the end-to-end term, which the solve takes from the voltages at the
       nearest cell terminals and which is in doubt

One more point is open for integration. The VSS taps cannot be reached from the north on TopMetal2 (Supply taps).
