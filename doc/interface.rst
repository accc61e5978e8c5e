Marquee-IOS interface
=====================

Marquee-IOS sits between the host-side port logic (west) and the fabric interface toward the targets (east) of a SAN
switch blade. Every frame passes through it as a 256-bit descriptor, while the payload stays in the frame buffers
outside. This page gives everything that can be seen at the ports and over the register ring, so that you can verify
the block from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``hi_valid``, ``hi_ready``, ``hi_data``
     - in, out, in
     - 1, 1, 256
     - west
     - ``clk``
     - host descriptors into the block
   * - ``ho_valid``, ``ho_ready``, ``ho_data``
     - out, in, out
     - 1, 1, 256
     - west
     - ``clk``
     - descriptors to the host
   * - ``to_valid``, ``to_ready``, ``to_data``
     - out, in, out
     - 1, 1, 256
     - east
     - ``clk``
     - descriptors to the targets
   * - ``ti_valid``, ``ti_ready``, ``ti_data``
     - in, out, in
     - 1, 1, 256
     - east
     - ``clk``
     - descriptors from the targets
   * - ``ring_in_frame``, ``ring_in_data``
     - in
     - 1, 8
     - south
     - ``ring_clk``
     - register ring input
   * - ``ring_out_frame``, ``ring_out_data``
     - out
     - 1, 8
     - south
     - ``ring_clk``
     - register ring output
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - south
     -
     - core and ring resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     -
     - low in functional mode, high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - ``clk`` or ``ring_clk``
     - scan chains

A descriptor moves on a rising edge of ``clk`` at which both valid and ready are high. Once valid is asserted, the
block holds it and the descriptor stable until the transfer, and it expects the same of the port logic on
``hi_`` and ``ti_``. Every output is driven from a register. In functional mode ``test_mode`` and ``scan_en`` must be low. While
``test_mode`` is high, every SRAM enable, functional and BIST, is held low, so no table is read or written. A ring
write to the volume table or an extent entry in that time is answered but leaves the entry as it was, and a BIST run
in that time fails.

Descriptor format
-----------------

Bits 191:0 hold the 24-byte FC frame header as six 32-bit words in FC-FS order, word *n* in bits 32n+31:32n.
Bits 255:192 hold fields that depend on the frame kind.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - R_CTL
   * - 23:0
     - D_ID
   * - 63:56
     - CS_CTL
   * - 55:32
     - S_ID
   * - 95:88
     - TYPE
   * - 87:64
     - F_CTL
   * - 127:120
     - SEQ_ID
   * - 119:112
     - DF_CTL
   * - 111:96
     - SEQ_CNT
   * - 159:144
     - OX_ID
   * - 143:128
     - RX_ID
   * - 191:160
     - Parameter (relative offset in data frames)

The F_CTL bits used are 23 (exchange context), 21 (first sequence), 20 (last sequence), 19 (end of sequence) and 16
(sequence initiative).

The block knows four FCP frame kinds, all with TYPE 08h.

.. list-table::
   :header-rows: 1

   * - Kind
     - R_CTL
     - Bits 255:192
   * - FCP_CMND
     - 06h
     - LUN (199:192), direction (201:200, 01b write, 10b read), transfer length in 512-byte blocks (217:202),
       LBA (253:218), bits 255:254 zero
   * - FCP_DATA
     - 01h
     - payload length in bytes (203:192), payload offset in the frame buffer (215:204), other bits zero
   * - FCP_XFER_RDY
     - 05h
     - DATA_RO in bytes (223:192), BURST_LEN in bytes (255:224)
   * - FCP_RSP
     - 07h
     - SCSI status byte (199:192), other bits zero

``hi_`` takes FCP_CMND and FCP_DATA, and ``ti_`` takes FCP_DATA, FCP_XFER_RDY and FCP_RSP. Any other frame on a link is
unsupported and is dropped and counted as such (ABTS on ``hi_`` has a counter of its own). Bits that the tables leave out are ignored on input and zero on output, except that
read data passed to the host keep bits 255:192 as received. Header fields that this page does not give for a frame
that the block forms (CS_CTL, DF_CTL, SEQ_ID, SEQ_CNT, Parameter) are zero.

Exchange identifiers
--------------------

The block hands out 16-bit exchange IDs made of a 7-bit reset epoch (bits 15:9) and a 9-bit table index
(bits 8:0). A host exchange (the parent) is answered with RX_ID = {epoch, parent ID}. Each child exchange toward a
target has OX_ID = {epoch, child ID} and RX_ID FFFFh. The block keeps no target RX_ID, so the target link's port logic
must restore it on the frames that the block sends to a target.

The epoch is cleared while ``rst_n`` and ``ring_rst_n`` are both asserted and is advanced when a core reset ends and
when a BIST ends (once for a BIST that a core reset ends), so it survives a core reset alone. It runs 1, 2, ..., 126 and then 1 again, so that no exchange ID is
FFFFh, which FC-FS keeps for an unassigned exchange. A host frame whose RX_ID or a target frame whose OX_ID carries
another epoch is dropped and counted. This keeps frames of exchanges that were open before a core reset or a BIST away
from new exchanges that got the same IDs.

Commands
--------

The host sends an FCP_CMND with its own OX_ID and RX_ID FFFFh. The block checks it against the tables and either
rejects it at once or accepts it as a parent, cuts it into at most two segments and sends up to four child commands
east.

Checks and rejects
~~~~~~~~~~~~~~~~~~

A command is answered at once with an FCP_RSP (formed as the host response below, with RX_ID FFFFh and no parent ID
taken) in these cases, checked in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - S_ID is not in the host table
     - CHECK CONDITION (02h)
   * - LUN is 64 or more, or the volume entry is not valid, or its extent size code is over 10
     - CHECK CONDITION
   * - direction is not 01b or 10b, transfer length is 0 or over 2,048
     - CHECK CONDITION
   * - the last block lies past the volume, or either extent entry used is not valid
     - CHECK CONDITION
   * - no free parent ID, or fewer free child IDs than the command needs
     - TASK SET FULL (28h)

A command never waits for an ID, because a waiting command would hold up the write data behind it on the same link,
and that data is what frees IDs.

Lookup and cut
~~~~~~~~~~~~~~

The volume is the LUN. With the volume's extent size code *c*, an extent holds 2^(11+c) blocks (1 MiB to 1 GiB). For a
command at LBA with length L:

* first extent index F = LBA >> (11+c), last extent index E = (LBA + L - 1) >> (11+c);
* the command is out of range when E is not below the volume length in extents;
* the extent map entries used are base + F and, if E > F, base + F + 1, both modulo 2,048;
* the boundary B = ((F + 1) << (11+c)) - LBA when E > F, and 0 otherwise.

Because L is at most 2,048 blocks and an extent at least 2,048, E is F or F + 1. Segment 0 covers blocks 0 to B - 1 of
the transfer (all of it when B is 0), and segment 1 covers blocks B to L - 1.

A write to a volume whose mirrored bit is set is mirrored. Reads are never mirrored. The children take these slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Child
     - Exists when
     - Target index
     - LBA
     - Length
   * - 0
     - segment 0 primary
     - always
     - primary of entry F
     - (phys(F) << 11) + (LBA mod 2^(11+c))
     - B, or L if B is 0
   * - 1
     - segment 0 mirror
     - mirrored
     - mirror of entry F
     - as slot 0
     - as slot 0
   * - 2
     - segment 1 primary
     - B > 0
     - primary of entry F + 1
     - phys(F + 1) << 11
     - L - B
   * - 3
     - segment 1 mirror
     - B > 0 and mirrored
     - mirror of entry F + 1
     - as slot 2
     - as slot 2

Children leave on ``to_`` in slot order. A child command carries R_CTL 06h, D_ID and LUN from the target
table entry of its target index, CS_CTL 00h, S_ID from OWN_PORT_ID, TYPE 08h, F_CTL 290000h, SEQ_ID, DF_CTL and
SEQ_CNT zero, OX_ID {epoch, child ID}, RX_ID FFFFh, Parameter zero, and the host's direction with its own LBA and length.

Without contention the first child of a command is visible on ``to_valid`` at most 10 cycles after the edge that
accepted the command on ``hi_``. The splitter takes at most one command every four cycles. A command that arrives
sooner waits in the classifier's command slot or in the four-entry queue behind it, and host data frames behind it
pass it, so ``hi_`` takes one descriptor per cycle while commands arrive every four cycles. ABTS and unsupported host
frames wait until no command waits, so ``hi_`` loses a cycle for each cycle that such a frame waits. ``hi_ready`` is
low in each cycle that follows an edge after which 5 commands taken on ``hi_`` wait for the splitter, and stays low
until 3 or fewer wait. From an idle block, with a command offered in every cycle, ``hi_`` so takes 6 commands back to
back, takes the next two 6 and 7 cycles after the sixth, and then two back to back every eight cycles, at every
QUEUE_DEPTH. A host that then offers one command in the fourth cycle after the previous one was taken never meets the
limit again, and ``hi_`` takes its write data in every other cycle. The east output takes its two sources (children and target data) in turn, so target data frames can come between the
children of one command. A child's LBA wraps modulo 2^36, and a command whose last block lies past 2^36 - 1 is out of
range. The decision on TASK SET FULL is taken on the IDs already fetched from the lists, so an ID that has just been
released can be handed out again only a few cycles after it reached its list.

Write transfer
~~~~~~~~~~~~~~

Each child that writes answers with an FCP_XFER_RDY, which must ask for its whole segment: DATA_RO 0 and BURST_LEN equal
to the child's length times 512. A child's second transfer-ready, or one with another offset or length, is a protocol
error. It is counted, the parent's merged status becomes CHECK CONDITION, and the child is taken as having asked.

The host gets one FCP_XFER_RDY for the whole transfer (DATA_RO 0, BURST_LEN = L x 512) once every child has either asked
or ended with a status, provided that some child is still outstanding. An early status counts as that child's request.
When the last status itself is what leaves every child asked or ended, no transfer-ready is sent and the response goes
out at once. A child that asked short or twice is still sent its whole segment. The host transfer-ready carries R_CTL 05h, D_ID =
host S_ID, S_ID = OWN_PORT_ID, F_CTL 890000h, OX_ID = host OX_ID, RX_ID = {epoch, parent ID}.

The host's FCP_DATA frames name the parent by RX_ID and are steered by relative offset (Parameter). A frame with
offset O and payload length P belongs to segment 0 where O + P is at most B x 512, and to segment 1 where O is at least
B x 512. A frame that straddles the boundary is cut into two target frames. The first has the payload bytes up to the
boundary and the second the rest, each with its own payload offset and length in the frame buffer. Each part goes to
that segment's primary child and is copied to its mirror child, in the order primary then mirror, first part first.
A part for a child that has already ended is dropped and counted, and so is every part still held for a parent once
it has gone to the release step, one cycle after its response is formed or its RELEASE is merged. Such a part ends no burst. A part that has already left write
steering for the east output reaches the target ahead of any later command to it.

A target data frame carries R_CTL 01h, D_ID from the target table, S_ID = OWN_PORT_ID, OX_ID = {epoch, child ID},
RX_ID FFFFh, the host's SEQ_ID and SEQ_CNT, and Parameter = the host's offset plus the part's offset within the host frame's
payload (0 for a whole frame or a first part) minus the segment's start (B x 512 for segment 1). Its F_CTL is the host's with bit 23 cleared, and the part that ends exactly at
B x 512 for a segment 0 child also has bits 19 and 16 set, so that the target sees the end of its burst. Both parts of a
cut frame carry the host's SEQ_CNT, so the target port logic must number each target sequence itself.

A host data frame is dropped and counted when its RX_ID epoch is not the current one or its parent ID is not live.

Read transfer
~~~~~~~~~~~~~

Read data from a child (FCP_DATA on ``ti_``) goes to the host with D_ID = host S_ID, S_ID = OWN_PORT_ID, OX_ID =
host OX_ID, RX_ID = {epoch, parent ID}, SEQ_ID = the child's slot, Parameter = the child's offset plus the segment's
start, and the rest of the header and bits 255:192 as received. A split read therefore reaches the host as two
sequences whose frames can interleave, with offsets out of order. The host port must accept that.

Status merge and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer-ready from a child of a read is not checked, since the child entry does not keep the direction.

Each child's FCP_RSP is merged into the parent's status. The merged status is the worst one seen, in this order from
best to worst: GOOD (00h), CONDITION MET (04h), BUSY (08h), TASK SET FULL (28h), TASK ABORTED (40h), ACA ACTIVE (30h),
RESERVATION CONFLICT (18h), CHECK CONDITION (02h). Any other status byte is taken as CHECK CONDITION.

After the last child's status the host gets one FCP_RSP with the merged status: R_CTL 07h, D_ID = host S_ID, S_ID =
OWN_PORT_ID, F_CTL 990000h, OX_ID = host OX_ID, RX_ID = {epoch, parent ID}. Sense data are not passed on. When a host
transfer-ready was sent, the response waits until the host's data frame with end of sequence (F_CTL bit 19) has arrived,
because the parent ID must not be reused while the host can still send data that names it. A host data frame with end of
sequence for a parent that was never sent a transfer-ready is steered as usual and changes nothing else. End of
sequence and sequence initiative are set on a segment 0 part only when the command is split. An unsplit command's
frames keep the host's F_CTL apart from bit 23.

Once the response has been taken on ``ho_`` (``ho_valid`` and ``ho_ready`` both high), and once no part of its data
that write steering has sent still waits to enter the east output (with ``to_`` stalled, this can take as long as the
stall), the parent ID and all of its child IDs are returned to their free lists together.

Without contention a returning descriptor (read data, or the status that completes a parent) is visible on
``ho_valid`` at most 8 cycles after the edge that accepted it on ``ti_``.

Frames dropped
~~~~~~~~~~~~~~

Every dropped frame is counted (see the event counters). The block drops:

* unsupported host frames, among them ABTS (R_CTL 81h), which is counted on its own;
* target frames of another epoch, or for a child that is not live, which covers a duplicate status;
* unsupported target frames, counted as such whatever child they name.

A child's live bit is set when its command is sent and cleared by its first status, so a second status is dropped.
Note that a status that a target repeats after the child ID has been given to a new child cannot be told apart.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. A frame is 13 bytes sent on consecutive cycles with
``ring_in_frame`` high on every byte, most significant byte first, and at least one idle cycle between frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - hop count
     - 00h
   * - 1
     - opcode: 01h read, 02h write
     - opcode with bit 7 set
   * - 2, 3
     - address
     - address
   * - 4 to 11
     - write data (64 bits)
     - read data, or the write data
   * - 12
     - 00h
     - status: 00h done, 01h core not ready, 02h unknown address

A request with a hop count of 0 is for this node. A request with another hop count is passed on with the count one lower,
and a response is passed on unchanged, each two cycles later (the node must see byte 1 to tell a request from a
response). The node answers a request after its access is done, with a
response frame on ``ring_out``. The ring master must keep at most one request outstanding on the ring, so the node never
has to pass on a frame while it sends its own. A request for this node that arrives while it is still busy, during the guard time after a ring reset, with an
unknown opcode or with a length other than 13 bytes is ignored and gets no response.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses of 64-bit registers. Bits not listed read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0000h to 003Fh
     - VOLUME
     - read, write
     - volume table entry *n*
   * - 0800h to 0FFFh
     - EXTENT
     - read, write
     - extent map entry *n*, held in bank *n* mod 4 at row *n* / 4
   * - 1000h
     - CONTROL
     - read, write
     - bit 0 ENABLE, bit 1 BIST_START (write 1 to start, reads 0)
   * - 1001h
     - STATUS
     - read (a write gets status 00h, echoes its data and changes nothing)
     - bit 0 INIT_DONE, bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3 BIST_PASS, bits 15:4 BIST fail mask (one bit for each
       SRAM, see BIST), bits 22:16 epoch, bits 41:32 free parent IDs, bits 51:42 free child IDs (each counts every ID that no exchange holds, those
       already fetched from the list included, so 512 when idle)
   * - 1002h
     - OWN_PORT_ID
     - read, write
     - bits 23:0, the S_ID of every frame that the block sends
   * - 1003h
     - RELEASE
     - write
     - bits 8:0, a parent ID to release (reads 0)
   * - 1010h to 101Fh
     - TARGET
     - read, write
     - target table entry *n*: D_ID (23:0), LUN at the target (31:24)
   * - 1020h to 102Fh
     - HOST
     - read, write
     - host table entry *n*: S_ID (23:0), valid (24)
   * - 1040h to 105Fh
     - COUNTER
     - read, write
     - event counter *n* (31:0); any write clears it

Any other address gets status 02h. A write response echoes the write data. A read that is refused returns zero data. While the core is in reset every access gets status 01h. While the core initializes
or runs BIST, CONTROL and STATUS can be used, and every other access, an access to an unknown address too, gets status
01h with no effect. INIT_DONE reads 0 from
BIST_START until the initialization after BIST ends. BIST_DONE, BIST_PASS and the fail mask keep the result of the
previous test until the new test starts, so read them once INIT_DONE reads 1 again. A BIST_START during BIST is ignored, and one during initialization
waits for it to end.

Table entries
~~~~~~~~~~~~~

.. list-table:: Volume table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - extent size code *c* (extent of 2^(11+c) blocks, 0 to 10)
   * - 14:4
     - extent map base
   * - 26:15
     - volume length in extents (0 to 2,048)
   * - 27
     - mirrored
   * - 63
     - valid

.. list-table:: Extent map entry
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - physical start LBA in units of 2,048 blocks
   * - 28:25
     - primary target index
   * - 32:29
     - mirror target index
   * - 63
     - valid

The valid bits of the host table are cleared while both resets are asserted together, like the epoch, which reads 1
after power-up. The host table maps a host's S_ID to a 4-bit host index that the child table keeps in place of the S_ID. The lowest
matching valid entry wins. A frame to the host takes its D_ID from that entry as it stands when the frame is formed, so
rewrite an entry only while its host has no open exchange.

Control, enable and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block clears the completion table and fills both ID lists, which takes 512 cycles, and then sets
INIT_DONE. ``hi_ready`` and ``ti_ready`` stay low until INIT_DONE and ENABLE are both set. ENABLE is cleared by a core
reset and by BIST_START. It exists because the volume table and extent banks are not cleared by a reset and hold random
data at power-up, so the processor must program them before it sets ENABLE.

A write to RELEASE frees an open parent and all its children. The processor must write it only after it has closed the
host exchange and every child exchange (for example by ABTS), since a frame of those exchanges that arrived later could
reach a new exchange with the same ID and epoch. It must also write it only for a parent whose host response has not
left the block, because once the response has gone the ID can already belong to a new exchange. The block zeroes the parent's completion entry, clears the live bits of
the parent and its children, drops the parts of its host data that it still holds, and returns their IDs once every
host descriptor that the block formed before the release has been taken on ``ho_`` and once no part of its data that
write steering has sent still waits to enter the east output (with ``to_`` stalled, this can take as long as the
stall). A release of a parent that is not live is dropped and counted.

Event counters
~~~~~~~~~~~~~~

Counters are 32 bits, wrap, are cleared by a core reset and by a write, and count once for each event. A counter
shows its event one cycle after it happened. Counter 13 counts every transfer-ready from a live child, faulty ones
too. Counter 18 also counts a frame for a live child whose parent was released over the ring. Counters 23 and 24 count
when the parent ID reaches its free list. Counter 26 counts accesses answered with 00h or 02h, and counter 27 those
answered with 01h during initialization or BIST.

.. list-table::
   :header-rows: 1

   * - n
     - Event
   * - 0
     - host command accepted as a parent
   * - 1
     - command split at an extent boundary
   * - 2
     - command mirrored
   * - 3
     - command rejected with CHECK CONDITION
   * - 4
     - command rejected with TASK SET FULL
   * - 5
     - child command sent
   * - 6
     - host data frame accepted for a live parent
   * - 7
     - data frame sent to a target
   * - 8
     - host data frame cut at the boundary
   * - 9
     - data part dropped because its child had ended or its parent had completed or been released
   * - 10
     - host data frame dropped (other epoch, or parent not live)
   * - 11
     - unsupported host frame dropped (ABTS not included)
   * - 12
     - host ABTS dropped
   * - 13
     - target transfer-ready accepted
   * - 14
     - target protocol error (second transfer-ready, or wrong offset or length)
   * - 15
     - target read data frame passed to the host
   * - 16
     - target status accepted
   * - 17
     - target frame dropped, other epoch
   * - 18
     - target frame dropped, child not live
   * - 19
     - unsupported target frame dropped
   * - 20
     - host transfer-ready sent
   * - 21
     - host response sent for a parent
   * - 22
     - host response sent with a status other than GOOD (rejects are not counted here)
   * - 23
     - parent released after its response
   * - 24
     - parent released over the ring
   * - 25
     - ring release dropped, parent not live
   * - 26
     - ring access done
   * - 27
     - ring access refused during initialization or BIST
   * - 28
     - BIST run started
   * - 29
     - cycle with ``hi_valid`` high and ``hi_ready`` low
   * - 30
     - cycle with ``ti_valid`` high and ``ti_ready`` low
   * - 31
     - cycle with ``to_valid`` high and ``to_ready`` low

BIST
~~~~

BIST_START clears ENABLE, waits until every input link is not ready and the pipelines have drained, and then runs a
March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all twelve SRAMs at once through their BIST ports.
Each SRAM's enables are held low for a cycle on each side of a change of its BIST enable. STATUS shows BIST_BUSY while it
runs, then BIST_DONE, BIST_PASS and the fail mask, whose bits 0 to 11 stand for the volume table, extent banks 0 to 3,
parent table low and high, child table low and high, completion table, child ID list and parent ID list. The test ends
with zeros, so every table entry is then invalid, and the core initializes as after a reset. A core reset during BIST
ends it, and the tables then hold what the test had written so far.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring access and command lookup on the volume table or an extent bank in one cycle
     - the command wins and the ring access takes the next free cycle. A command sees a table entry either wholly before
       or wholly after a ring write. A command can see a new volume entry with old extent entries, so the processor must
       clear the volume's valid bit before it changes the volume's extents
   * - completions on one parent back to back, or two cycles apart
     - each is merged in order of arrival, and the parent completes once, on the last
   * - read and write of one address in one cycle on a two-port macro
     - the read data are undefined. The completion loop never uses such a read and forwards its last two merges
       instead. The parent and child tables are written before any frame can name the new entry, and ID lists never
       read and write one address together
   * - ID release and allocation in one cycle
     - both take effect. An ID that is being released can be handed out only after it has reached its list
   * - ring access while the core is in reset, initialization or BIST
     - status 01h and no effect, except CONTROL and STATUS during initialization and BIST
   * - BIST_START while traffic flows
     - the links go not ready, the descriptors already accepted are finished, and then the test runs. Exchanges still
       open are lost, because the tables are cleared, and the epoch advances, so that their IDs do not come back with
       the same epoch
   * - RELEASE of a parent whose completion is being merged
     - the release and the merge are taken in the order that they reach the completion loop. Whichever comes second
       finds the parent not live and is dropped and counted
   * - RELEASE of a parent whose response waits in the block behind ``ho_``
     - the parent is no longer live, so the release is dropped and counted (counter 25). The IDs return once, after the
       response has been taken on ``ho_``

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain. ``rst_n`` must
stay low for at least four ``ring_clk`` periods (160 ns), so that the ring side always sees it.

A core reset alone drops every exchange, clears the live maps and the counters, clears ENABLE, BIST_DONE, BIST_PASS
and the fail mask, refills the ID lists, clears the completion table and advances the epoch. The volume table, extent banks and the target and host tables keep
their contents. ``hi_ready`` and ``ti_ready`` are low during the reset and until INIT_DONE and ENABLE are both set.
``ho_valid`` and ``to_valid`` are low during the reset. The ring keeps running. A ring access to the core during the
reset gets status 01h, and one that was under way when the reset came is finished with status 01h. No access is carried
out twice.

A ring reset alone returns the ring node to idle and drops any frame it was receiving or sending. The core finishes an
access that it had started, at most once, and then ends the handshake. The ring node waits until the handshake has ended
for eight ``ring_clk`` cycles before it takes the next request. The core keeps running and no exchange is lost.
