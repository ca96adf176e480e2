==========================
Dalesman-RXL specification
==========================

Dalesman-RXL is the receive side of one 800 Gb/s scale-up link port. It takes one 80-byte sector per
``clk_link`` cycle from the PHY, checks each 640-byte flit's CRC-32 and sequence number, rebuilds
compressed message headers from per-stream context, holds each flit's messages in a shared queue until
the flit's CRC has passed, and delivers them to the on-die network bridge over a 640-bit valid/ready
interface with per-channel credits. A 32-bit AHB-Lite register port on ``clk_fabric`` holds the
configuration, the error counters and the status.

The block is one flat level in ASAP7, closed at 1.25 GHz at SS, 0.63 V, 100 C. The line rate divided
by the sector width gives the link clock: 800 Gb/s / 640 bit = 1.25 GHz. The ports and registers are
specified in the interface specification, and the integration notes give what the surrounding logic
must do.

Flit format
===========

A flit is eight sectors, numbered 0 to 7, presented on consecutive valid cycles. ``phy_sof`` marks
sector 0. ``phy_valid`` may be low between any two sectors, and a cycle with ``phy_valid`` low carries
nothing. Each sector is a 128-bit header slot in ``phy_data[639:512]`` and a 64-byte payload slot in
``phy_data[511:0]``. Bit positions below count within the header slot (slot bit 0 is ``phy_data[512]``).

Slot kinds
----------

The top two bits of the header slot give its kind.

====== ================ ==================================================================
kind   name             slot contents
====== ================ ==================================================================
00     link only        no message, bits 125:64 ignored, link field in bits 63:0
01     full header      one whole 128-bit message header, no link field
10     compressed       a 64-bit compressed header in bits 127:64, the link field in 63:0
11     reserved         always a format error
====== ================ ==================================================================

Each message is one header and the payload slot of its own sector. A link-only sector carries no
message and its payload slot is ignored.

Full header
-----------

========= =========== ==========================================================
bits      field       meaning
========= =========== ==========================================================
127:126   kind        01
125:118   stream      stream number, 0 to 255
117:115   channel     bridge channel, 0 to ``NUM_CHANNELS`` - 1
114       pool        credit pool that paid for the message: 0 reserved, 1 shared
113:106   opcode      carried through
105:96    tag         carried through
95:88     length      carried through
87:64     attributes  carried through
63:0      address     carried through
========= =========== ==========================================================

Compressed header
-----------------

========= ============= ===========================================================
bits      field         meaning
========= ============= ===========================================================
127:126   kind          10
125:118   stream        as in the full header
117:115   channel       as in the full header
114       pool          as in the full header
113:106   opcode        replaces the context's opcode
105:96    tag           replaces the context's tag
95:64     address delta two's complement, added to the context's address
63:0      link field    see below
========= ============= ===========================================================

Stream, channel and pool stand in clear at the same positions in both forms, so the context read can
start from the input register and a dropped message still names its channel and pool.

Rebuild
-------

Each stream has a context, which is the last header delivered for that stream, and a valid bit. A full
header becomes the stream's new context and sets its valid bit. A compressed header whose stream is
valid is rebuilt as::

    kind       = 01
    stream, channel, pool, opcode, tag  = the compressed header's fields
    length, attributes                  = the context's fields
    address    = context address + sign_extend_64(address delta)   (modulo 2^64)

and the rebuilt header becomes the stream's new context. A compressed header whose stream is not valid is
dropped. It writes no queue entry and no context, is counted in ``DROPPED_HEADERS`` when its flit
commits, and its credit is returned to the pool it names when its flit commits.

The bridge receives the full or rebuilt header in ``br_data[639:512]`` and the sector's payload slot in
``br_data[511:0]``.

Link fields
-----------

Every sector except one with a full header has a 64-bit link field in slot bits 63:0. Sector 0 and
sector 7 must have one, so a full header in either of them is a format error.

Sector 0 carries the flit's sequence number and the far end's replay state:

======= ================ ===================================================================
bits    field            meaning
======= ================ ===================================================================
11:0    sequence         the flit's sequence number, modulo 4096
23:12   peer ack         the last flit of this port's transmitter that the far end committed
24      peer retry       the far end requests a replay of this port's flits from peer ack + 1
28:25   peer retry id    the number of the far end's request
32:29   replay echo      the latest retry number of this receiver that the far end has received
63:33   reserved         sent as 0, ignored
======= ================ ===================================================================

Sectors 1 to 6 each carry at most one credit return for this port's transmitter, issued by the far
receiver:

======= ============ ======================================================
bits    field        meaning
======= ============ ======================================================
0       valid        the field carries a return
3:1     channel      the far receiver's channel
4       pool         0 reserved, 1 shared
12:5    count        number of credits returned
63:13   reserved     sent as 0, ignored
======= ============ ======================================================

Sector 7 carries the flit's CRC in bits 31:0. Bits 63:32 are reserved and are covered by the CRC.

CRC
---

The CRC is CRC-32 with the polynomial 0x04C11DB7, not reflected, starting from all ones and sent
complemented. It covers all 5,120 bits of the flit, sector 0 first and bit 639 of each sector first,
with the CRC field itself (``phy_data[543:512]`` of sector 7) taken as zeros::

    crc = 32'hFFFF_FFFF
    for sector = 0 to 7, for bit = 639 down to 0:
        d        = (sector == 7 and 512 <= bit <= 543) ? 0 : data[sector][bit]
        feedback = crc[31] ^ d
        crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 0)
    field = ~crc

A flit's CRC is good when the received field equals ``field``.

Sequence numbers
----------------

The receiver keeps the expected sequence number, which is one more than that of the last committed flit
and starts at 0 after a link reset. For a flit numbered S against an expected E, d = (S - E) mod 4096
classifies the flit: d = 0 is expected, 1 to 2047 is ahead (a gap), and 2048 to 4095 is behind (a
duplicate).

Normal operation
================

Pipeline
--------

A sector is at the pins in cycle 0 and is captured at the end of that cycle. Stage S\ *n* is the work
done on it in cycle *n*, registered at its end.

===== ==================================================================================================
stage work
===== ==================================================================================================
S0    input register beside the PHY pins (``phy_data``, ``phy_valid`` gated by link ready, ``phy_sof``)
S1    slot decode and format checks, sector count, sequence and echo check on sector 0, the sector's
      640-bit CRC term, and the context SRAMs sample the read address (stream bits 6:0) from the S0
      register
S2    context select (SRAM, or bypass from the S2 and S3 registers of the same stream), rebuild with
      the 64-bit address add, new context and valid bit, CRC fold, and CRC compare on sector 7
S3    context SRAM write, credit check, queue entry allocation and queue SRAM write, then commit,
      discard or error event on sector 7, or error event on an earlier failing sector
S4    prefetch scheduler picks a channel with a committed unread entry and a free staging slot, and
      registers the read address
S5    queue SRAMs sample the read address, the entry returns to the free list and its credit is counted
S6    read data into the channel's staging buffer
S7    arbiter moves a staged message with a bridge credit into the output register
===== ==================================================================================================

``br_valid`` for the first message of a clean flit is high in cycle 8 after the cycle in which the
flit's last sector is at the pins, one cycle inside the required nine. This holds without contention,
that is, when the channel's staging slots and the output register are free and the channel holds a
bridge credit.

Context bypass
--------------

A header may depend on the context written by the previous valid sector's header of the same stream.
The new context is registered at the end of S2 and selected again in the next cycle, so that forward
closes in one cycle. The context SRAM write at the end of S3 falls on the same clock edge as the read of
the sector two behind, whose read therefore returns the old word. The context select in S2 takes, in
this order, the S2 register (the sector one cycle ahead, now in S3), the S3 register (the sector two
cycles ahead, just written), or the SRAM word. With bubbles between sectors, a sector further ahead has
already written the SRAM before the read. Only sectors that wrote a context are bypass sources. The
valid bits are held in flip-flops, written at the end of S2 and read in S2, so they need no bypass.

The context memory is two banks by stream bit 7, each two macros wide (128 bits). All four macros are
read every valid cycle at stream bits 6:0, and S2 selects the bank. A write goes to one bank only.

Queue
-----

The queue holds 128 entries of 640 bits in ten SRAMs (eight for the 512-bit payload, two for the
128-bit header, all at one address). Each entry also has a pool bit and a next pointer of 7 bits, in
flip-flops.

Free entries are held in a circular free list of 128 entry numbers with a write pointer, a committed
read pointer and a speculative read pointer (8 bits each, counting modulo 256). After reset it holds
entries 0 to 127 in order, the write pointer is 128 and both read pointers are 0. An allocation takes
the entry at the speculative read pointer and advances it. An entry read in S5 is written at the write
pointer, which advances. Commit copies the speculative read pointer to the committed one, and rollback
copies the committed one back.

Each channel has a linked list with a head, a committed tail and a write tail (7 bits each), a
committed count (entries committed and not yet picked) and a speculative count (entries allocated by
the flit in flight). An allocation for a channel whose list is empty (both counts zero, after any pick
in the same cycle) sets the head to the new entry. Otherwise it writes the new entry into the next
pointer of the write tail. Either way the write tail becomes the new entry and the speculative count
rises by one. A pick reads the head, replaces it with the head's next pointer and lowers the committed
count. Commit adds the speculative count to the committed count and copies the write tail to the
committed tail, and rollback clears the speculative count and copies the committed tail back.

Commit on sector 7 includes the entry that sector 7 allocates in the same cycle, and rollback cancels
that entry. Messages of one channel leave in the order in which they arrived. Messages of different
channels leave in an order set by the arbiter and the bridge's credits.

Credits toward the far transmitter
----------------------------------

The far transmitter holds a reserved credit count for each channel (``RES_CREDITS``) and one shared
count (``SHARED_CREDITS``), loaded from the configuration after a link reset. Each header names the
pool that paid for it (pool 0 is the channel's reserved pool and pool 1 the shared pool).

The credit check in S3 keeps, per channel, the number of entries in use from its reserved pool, and the
number in use from the shared pool. An entry is in use from its allocation until it is read in S5,
including entries of the flit in flight, and a rollback takes the flit's allocations out of the counts.
An entry returned in S5 counts as free from the next cycle. A message may take an entry only if its
pool's count is below the pool's setting and the free list is not empty. Otherwise the message is a
credit error, which is an error event at that sector. The shared pool is one count over all channels.
Commit and rollback never fall in the same cycle, because an error event on sector 7 replaces its
commit. The queue still gives rollback priority over commit.

A credit goes back to the pool that paid for it when the entry is read in S5, or, for a message dropped
because its stream was not valid, when its flit commits. Messages rolled back return nothing, because
the far transmitter replays them with the credits that it has already spent. Pending returns are counted
per channel and pool, and leave on ``tx_credit_*`` one channel and pool per cycle with the whole count,
in round-robin order over 2 x channel + pool, lowest first after reset. A credit counted in cycle *n*
(the read in S5, or the commit of a dropped header's flit) can leave on ``tx_credit_*`` from cycle
*n* + 2.

Credit fields received in sectors 1 to 6 belong to this port's transmitter. They are taken only from
committed flits, once each, and only where the sector has a link field and the field's valid bit is
set. They leave on ``tx_peer_credit_*`` one per cycle, lowest sector first, starting the cycle after
the commit. Sectors without a return take no cycle.

Output side
-----------

Each channel has a staging buffer of four entries, the length of its slot loop: pick in S4, SRAM read
in S5, data into staging in S6, move to the output register in S7, and the freed slot is visible to the
scheduler in the cycle after that. One stream alone therefore sustains one message per cycle.

The prefetch scheduler picks, among channels with a committed unread entry and a staging slot that is
neither full nor awaited, the next in round-robin order after the last one picked, lowest first after
reset. The arbiter picks whenever the output register is empty or is being emptied in the same cycle
(``br_valid`` and ``br_ready``). It takes, among channels with a staged message and a bridge credit,
the next in round-robin order after the last one moved, lowest first after reset, and spends that
channel's bridge credit at that moment. A channel without bridge credit keeps its staged messages
without blocking the others.

The bridge credit counters start at ``BRIDGE_CREDITS`` after a link reset, fall by one for each message
moved to the output register, and rise by one for each cycle in which the channel's ``br_credit`` bit is
high. They saturate at 255. When a credit arrives and one is spent in the same cycle, both count, so the
counter is unchanged, also at 255. A ``br_credit`` pulse in cycle *n* can be spent by a move in cycle
*n* + 1 (``br_valid`` in cycle *n* + 2).

Errors and retry
================

The receiver is either in normal operation or in replay wait. After a link reset it is in normal
operation, with expected sequence number 0, retry number 0 and ``tx_ack_seq`` at 4095.

Acceptance
----------

Sector 0 of each flit is checked in S1. The flit is accepted when its sequence number equals the
expected number (counting the flit ahead as committed if it was accepted) and its replay echo equals the
current retry number. Only the sectors of an accepted flit write contexts, valid bits and queue entries.
A flit that is not accepted writes nothing from sector 0 on.

Format errors
-------------

Format errors are found in S1 and belong to the sector given below.

=============================== =================================================== ======================
error                           condition                                           sector
=============================== =================================================== ======================
reserved kind                   slot kind 11                                        that sector
full header in sector 0 or 7    kind 01 in sector 0 or sector 7                     that sector
channel out of range            a full or compressed header whose channel is        that sector
                                ``NUM_CHANNELS`` or more
missing ``phy_sof``             a valid sector without ``phy_sof`` after sector 7,  that sector
                                or as the first valid sector after reset
early ``phy_sof``               ``phy_sof`` while a flit has had fewer than eight   the sector with
                                sectors                                             ``phy_sof``
=============================== =================================================== ======================

An early ``phy_sof`` is a format error of the flit that it cuts short, so in replay wait that flit's
acceptance decides whether it is an error event. The sector also opens a new flit, which carries on
normally when no error event results. A sector 0 with a full header or the reserved kind is still read
for its sequence number, echo and peer fields. A credit error can come only from a message that takes
an entry, so only from an accepted flit.

Outcome
-------

A flit's outcome is decided when its sector 7 reaches S3, unless an earlier sector of it caused an error
event. In normal operation:

- A format error or a credit error on any sector is an error event at that sector.
- An accepted flit with a good CRC commits.
- A flit with a bad CRC is an error event, whatever its number.
- A flit that is not accepted, has a good CRC and a number behind the expected one is a duplicate,
  whatever its echo. It is discarded without a request and counted in ``DUPLICATES``.
- A flit that is not accepted and has a good CRC, with a number ahead of the expected one or the
  expected number with a stale echo, is an error event.

In replay wait:

- An accepted flit with a good CRC commits, and the receiver returns to normal operation.
- An accepted flit with a bad CRC, a format error or a credit error is an error event.
- Every other flit is discarded without an error event, whatever its CRC, format or number.

Error event
-----------

An error event takes effect when the failing sector reaches S3, so every older sector has finished its
writes. In that cycle it:

- rolls back the flit, including the failing sector's own allocation
- squashes every younger sector in S0 to S2 and the one at the pins in that cycle, with their context,
  valid-bit and queue writes (the failing sector's own context write still happens, and is harmless
  because its valid bit is cleared)
- clears all 256 valid bits, and a valid-bit write in the same cycle loses
- increments the retry number (modulo 16) in normal operation, or keeps it in replay wait so that the
  request is repeated, and in either case pulses ``tx_retry_req`` in the next cycle with the current
  ``tx_retry_id``
- enters replay wait (or stays in it) and restarts the timeout
- makes the intake discard, from the next cycle on, every sector up to the next one with ``phy_sof``

It is counted once, under the first of these causes that applies: format error, credit error, bad CRC,
and sequence (a good CRC with a number ahead of the expected one or the expected number with a stale
echo).

In replay wait the timeout counts ``clk_link`` cycles from the error event. When it reaches
``RETRY_TIMEOUT`` with no commit, ``tx_retry_req`` pulses again with the same ``tx_retry_id`` and the
count restarts, so repeats come every ``RETRY_TIMEOUT`` cycles. A commit ends replay wait, and cancels
a repeat due in the same cycle. An error event in that cycle takes precedence over the repeat. A
``RETRY_TIMEOUT`` of 0 turns the repeat off, and a lost request then stalls the link for good. It is
meant for tests only.

An error event in replay wait keeps the retry number because the far end has not yet sent anything
under the current number that could commit, so its replay from the same acknowledged flit is still the
right answer. Incrementing instead would let the number wrap while a flit sent before the first request
is still under way: a corrupted copy of an old flit, read as accepted, would advance the number back to
the echo that old flits carry, and a later old flit would then be accepted with compressed headers that
the cleared contexts drop. The message model found this with a modulus of two.

The replay echo closes a hazard of repeated requests. A flit that the far end encoded before it
received the latest request still carries the previous number, so it is discarded in replay wait even
when its sequence number and CRC are right. Its compressed headers would otherwise be dropped against
the cleared contexts, and the later replay of the same flit would be discarded as a duplicate.

Acknowledgement and peer fields
-------------------------------

``tx_ack_seq`` gives the sequence number of the last committed flit, from the cycle after the commit.
It is 4095 after a link reset, one before the first expected number, so a corrupted flit 0 is requested
again from flit 0. This port's transmitter sends ``tx_ack_seq``, the retry request and ``tx_retry_id``
to the far end in the link fields of its own flits.

The far end's own replay state arrives in sector 0 of its flits. It is taken from every flit that was
framed (it began with ``phy_sof`` and its sector 7 reached S3) and has a good CRC, in any state,
whether or not the flit is accepted, and even when sector 7 itself causes an error event, so that two
ends in replay wait still hear each other. A flit cut short by an earlier error event gives none. The
receiver presents the fields on ``tx_peer_valid``, ``tx_peer_ack_seq``, ``tx_peer_retry_req`` and
``tx_peer_retry_id`` in the cycle after the flit's sector 7 leaves S3, and holds them between pulses. A
flit whose sector 7 holds a full header has no CRC field, and is a format error whatever its contents.

Far transmitter's duties
------------------------

The receiver's rules assume that the far transmitter:

- sends flits in sequence order, starting at 0 after a link restart
- sends its current acknowledgement, request bit, request number and echo in sector 0 of every flit,
  a resent one included, while a flit resent unchanged keeps its messages and credit fields
- on a retry request numbered N, goes back to the flit after the acknowledged one, invalidates all its
  compression contexts, and sends ``replay echo`` = N in every later flit until the next request
- sends a full header as the first header of each stream after its contexts are invalidated
- keeps credit fields with the flit, so that a replayed flit carries the same credit fields
- answers every retry request with at least one flit (an idle flit when nothing is left to replay),
  since replay wait ends only at a commit
- invalidates all its compression contexts when an acknowledgement frees a flit that the current
  replay has not yet sent again, because the receiver committed that flit as first sent and its
  contexts follow that version
- resends the unacknowledged flits unchanged on its own timeout, when its acknowledgement has not
  advanced for a set time, because a flit that vanishes whole (``phy_valid`` low through a PHY retrain)
  leaves the receiver nothing to detect. Only the flits that it sends for the first time after that
  start from invalidated contexts.
- changes a flit's layout only under a new request number, and resends it unchanged on a repeated one,
  so that no sequence number is committed in two versions
- spends one credit of the named pool for every message, and keeps within the pools' counts

Resets and clocks
=================

Domains
-------

``clk_link`` clocks the whole data path. ``clk_fabric`` clocks the AHB-Lite register port and the
configuration registers. The two clocks are asynchronous. Every crossing is a synchroniser of two
flip-flops or data held stable under a four-phase handshake.

``rst_link_n`` is asserted asynchronously and released in step with ``clk_link`` by a reset
synchroniser, the only asynchronous flip-flops in the block. ``test_mode`` forces its output inactive.
``ahb_hresetn`` is the AHB bus reset, already released in step with ``clk_fabric``, and resets the
register port directly. It does not cross into the link domain, because the link side of each
handshake follows the fabric's request instead. Control registers reset synchronously, and data-path
registers have no reset. Every clock gate whose registers hold a valid bit is also enabled by reset.

Configuration transfer
----------------------

The configuration registers live in the fabric domain. They reach the link domain only in a
configuration transfer after each link reset, so that a write during traffic changes nothing until the
next link reset. After its reset the link domain waits until its request and the fabric's
acknowledgement are both low, raises its request, waits for the acknowledgement, loads the
configuration, drops its request and raises ``tx_rx_ready``. The fabric domain copies the configuration
into a holding register when it sees the request, and raises its acknowledgement while the copy is held
stable.

Link reset
----------

A link reset comes only with a restart of the link layer at both ends and a flush of the bridge's
channel buffers. Sequence numbers restart at 0, every credit pool starts full, and the bridge credit
counters restart at ``BRIDGE_CREDITS``. While the link domain is in reset or waiting for its
configuration, ``tx_rx_ready`` is low, ``phy_valid`` and ``br_credit`` are ignored, ``br_valid``,
``tx_retry_req``, ``tx_credit_valid``, ``tx_peer_valid`` and ``tx_peer_credit_valid`` are low, and AHB
accesses to link-domain registers end with an ERROR response. The link's error counters and status are
cleared. The fabric-domain registers keep their values.

A reset of the fabric domain alone returns the configuration registers to their defaults and abandons
any register read in progress. The link domain keeps its loaded configuration and its traffic, and
drops its half of the handshake when it sees the fabric's request fall. Because that acknowledgement
can still be high for up to two ``clk_fabric`` cycles after a short fabric reset, the register port
ignores the acknowledgement in the first two cycles after ``ahb_hresetn`` rises and raises no new read
request before the third edge.

Minimum lengths and first accepted transfer
-------------------------------------------

================ ==================================== ==================================================
reset            minimum length                        first transfer accepted
================ ==================================== ==================================================
``rst_link_n``   4 ``clk_link`` cycles                 a sector in the first cycle in which
                                                       ``tx_rx_ready`` is high, and a ``br_credit`` pulse
                                                       likewise
``ahb_hresetn``  2 ``clk_fabric`` cycles               an AHB address phase at the first ``clk_fabric``
                                                       edge at which ``ahb_hresetn`` is high
================ ==================================== ==================================================

The reset synchroniser asserts ``link_reset`` as soon as ``rst_link_n`` falls, so the control registers
are reset at the first ``clk_link`` edge, which clears every pipeline stage at once. It releases
``link_reset`` after the second edge at which ``rst_link_n`` is high. A single cycle is therefore
enough for the link domain, and the four-cycle minimum leaves margin for the reset's own timing. Both
handshakes are four-phase, and each side waits for the other's signal to fall before it starts again.
The one exception, an acknowledgement still high after a short fabric reset, is covered by the register
port's two-cycle guard above, which the two-cycle minimum of ``ahb_hresetn`` matches.

Counting ``clk_link`` edges from the first one after ``rst_link_n`` rises, the configuration request
is registered at edge 3, and ``tx_rx_ready`` is high from edge 11 to 14, by the phase of
``clk_fabric`` (up to edge 16 when a synchroniser resolves late), provided ``ahb_hresetn`` is high and
the acknowledgement of the previous transfer has fallen. A sector is accepted from the cycle after
that edge.

Scan
----

In ``shift`` both clock ports carry 10 ns and ``scan_en`` and ``test_mode`` are held at 1. Clock gates
pass the clock while ``scan_en`` is high. Every flip-flop but the reset synchroniser's is a scan
flip-flop, stitched by location into chains of one clock domain each, at most 1,000 flip-flops long,
never ending on a synchroniser stage. There are 20 chains. Chain 0 holds the register port's
flip-flops on ``clk_fabric``, and chains 1 to 19 hold the link domain's. ``scan_in[19:0]`` and
``scan_out[19:0]`` are connected by the layout. In the RTL ``scan_in`` is unread and ``scan_out`` is
tied low.

Floorplan and clocking
======================

Outline
-------

The outline is a 2:1 rectangle with its long edges north and south, sized for 52% starting
utilisation: standard-cell area after the scan swap plus macro area, over the core area. With three
channels the synthesised netlist has 8,412.5 um2 of cells after the swap and the 14 macros take
14 x 8.36 x 33.6 = 3,932.5 um2, so the core needs (8,412.5 + 3,932.5) / 0.52 = 23,740 um2, a height of
109.0 um at 2:1. The height is rounded to a multiple of 2.16 um (eight rows of 0.27 um and 45 M4
tracks of 0.048 um), so that a macro flush with either core edge keeps its M4 pins on track. The core
is therefore 216.00 x 108.00 um (52.9%), inside a die of 220.32 x 112.32 um with a 2.16 um margin. The
outline is fixed at RTL freeze. Measured on the floorplan database, after the synthesis buffers have
been removed, the starting utilisation of run R7 is 52.0% (layout report).

Macros
------

Data flows west to east. The 14 macros fill the east half in two rows of seven, flush with the north
and south core edges: the two macros of context bank 0 and five queue macros in the south row, those of
bank 1 and the other five queue macros in the north row, context macros at the west ends. Every macro
is R0, so its 210 signal pins on the west edge face the logic and leave along their own M4 tracks. Each
macro has a 1 um halo and, west of its pin edge, a 4 um pin-access channel, so the column pitch is
8.36 + 4.0 + 1.0 um, 13.392 um on the site grid. The channels are under a hard placement blockage until
the clock tree is built, because a soft one stops only global placement, and repair and legalisation
then filled the channels. The clock-tree stage removes the blockages, since the hold buffers of the
macro inputs belong there. Measured from the die's lower-left corner, the rows run from x = 114.21
to 202.92 um, which leaves 15.2 um to the east core edge (x = 218.16 um) for the output register. The
band between the rows is 108.0 - 2 x 33.6 = 40.8 um high and 218.16 - 114.21 = 103.95 um long east of
the first column, about 4,240 um2.

Cells
-----

The intake and CRC sit along the western half of the south edge beside the PHY pins, the decompressor
in the centre west of the context macros, and the queue manager and output side in and around the band.
The output register is placed in that east strip: during global placement each of its flops is held
beside its own ``br_*`` pin, in four columns 1.6 um apart at the core's east edge, and the gates
between ``br_ready`` and the output clock gate's enable are held beside the ``br_ready`` pin, so that
``br_ready`` reaches the gate, ``br_valid`` and ``br_channel`` without crossing the block.
No 20 um window may exceed 65% cell density at global placement, because the output side (12 staging
slots at three channels, the output register and the queue's write registers) does not fit the band
at the core's average density. The floorplan checker holds the placed design to this limit. Later
repair adds cells, and in run R7 the densest window, beside the sector pins, reached 74.7% after
global routing.

Pins
----

======================================== ==================================================
pins                                     edge
======================================== ==================================================
``clk_link``, ``rst_link_n``             south, at the south-west corner
``phy_*``                                south, western half
``br_*``                                 east
``tx_*``                                 north, above the intake
``ahb_*``, ``clk_fabric``                north, north-west
``scan_*``, ``scan_en``, ``test_mode``   west
======================================== ==================================================

Power
-----

The cells' followpin rails are on M1 and M2. The supply straps are on M9 (vertical) across the whole
core, two pairs to each 13.392 um column pitch (one pair over the macros' supply bars, one over the
pin channel's rows), and on M8 (horizontal) over the macros, with via stacks from M9 down to the M2
rails and to the macros' M4 supply bars. M8 does not run over the standard-cell rows, because there
it would cover the rails of the other net and cut them off from M9. In every stack the cut between
M5 and M6 is the kit's VIA56, whose M6 shape is 0.032 um high. The via that the grid generator makes
there encloses the cut on all four sides, and its M6 pad, 0.054 um high, needs 0.072 um to any wire
beside it. With the rails 0.27 um apart, 15% of the M6 tracks then clear a strap column by the
spacing table, against 53% with VIA56, and 30% for a wire at double spacing, which finds at least
one track between any two rails. The kit's end-of-line rules beside the pads' ends take a few of
these. M3 to M7 stay free for signals, which route on M2 to M7. The supply pins are the M9 straps.
The static IR-drop limit is 3% per rail with 1.5 mW for each SRAM.

Clocks
------

``clk_link`` enters at the south-west corner, while its registers and SRAMs spread over the whole
core, so the tree is designed in four parts: an input buffer at the pin, a trunk to the core's
centre, a distribution built by the project's own script to the same depth everywhere, and one
level of leaf drivers beside the registers. Every link register hangs on a leaf driver, either a
copy of its own clock gate or, for a free-running register, a leaf buffer, so that gated and free
registers sit at the same depth and no tree is built under a gate. The 28 SRAM clock pins are taken
off the net before the tree is built and hung afterwards on a branch of their own, so that they
arrive about 50 ps before the flops that drive their inputs at SS. Targets at SS are 300 ps of
insertion (limit 350 ps) to every flop and SRAM clock pin, 60 ps of skew across the link-domain
flops (limit 80 ps), and every port register within 30 ps of the mean arrival at every corner.
Release 1.1 holds the latest link register at 320 ps or less at SS on the extraction. ``clk_fabric``
has a small tree of its own in the north-west, built by the tree builder below its pin and below
each of its gates. Hold buffers stay under 10% of the cell area.

The insertion budget is split by segment, at SS and at FF; the clock report prints each measured
segment beside its budget:

=============================== ========== ========== ===============================================
segment                         SS budget  FF budget  contents
=============================== ========== ========== ===============================================
input                           50 ps      35 ps      port slew from the specified driver, BUFx24 at the pin
trunk                           70 ps      50 ps      wire to the root, wide on M5 and M7, root buffer
distribution                    140 ps     100 ps     level-1 and level-2 box buffers, cluster buffers
leaf driver                     40 ps      28 ps      clock gate clone or leaf buffer, and its wire
total                           300 ps     213 ps
=============================== ========== ========== ===============================================

The tree is built in these steps:

#. The registers of each link clock gate are split in halves across the longer side of their box
   until a group has at most 32 registers within 24 um (half perimeter). The gate, as ICGx4, is
   copied once for each group and placed at its centre, with its enable and test enable shared.
   The free-running link registers are split in the same way, and each group gets a BUFx6f leaf
   buffer at its centre.
#. The distribution, from the root to the leaf drivers, is built by the project's script
   (``flow/link_tree.tcl``), not by the tree builder, which up to release 1.0 clustered the leaf
   drivers by location: its latest link register moved from 358.1 ps (R11) to 366.8 ps (run B1) at
   the clock-tree stage with the placement, and the intake's registers beside the clock pin were
   clocked from the far end of its tree. The structure has the same depth to every leaf driver:

   - the root, a BUFx24 at the core's centre, at the trunk's end;
   - level 1: the core is cut into four boxes at its middle, and each box that holds leaf drivers
     gets a BUFx24 placed beside the root, so that the root drives four short wires and each
     level-1 buffer drives its own long wire to its box;
   - level 2: each level-1 box is cut into four again, and each box gets a BUFx24 at its middle, so
     that the wires of one level match; a point on a macro moves to the nearest side of its halo;
   - clusters: the leaf drivers of each level-2 box are split in halves across the longer side
     until a group has at most 16 within 24 um, and each group gets a BUFx12 at its centre. A
     level-2 box with more than 10 clusters gets as many BUFx24 side by side, on the same parent,
     as give each at most 10 clusters, each at the centre of its share.

   The sizes are then balanced on the placement estimate at SS: in up to four passes, a cluster
   buffer whose latest register is more than 3 ps after the mean of the clusters' latest registers
   steps one size up, and one more than 3 ps before it one size down (BUFx4f to BUFx24); then the
   leaf drivers in the same way (ICGx3 to ICGx5, and the leaf buffers among the buffer sizes). A
   pass is kept only if it lowers the latest register, and the best sizes are put back. Every
   clock cell is SLVT (about 1,700 cells), and the flops stay LVT. The clock nets, the trunk
   included, are estimated with the clock wires' resistance and capacitance on M5. The estimate
   does not find every early register: on run R15's extraction the earliest sat alone behind
   ICGx3 clones, 67 ps before the latest, so the repair after routing moves any link register
   more than 52 ps before the latest onto a buffer from its leaf (Repair after routing).

   At the clock-tree stage (trials on the same placements, each stage run alone):

   ============================ ============================ ============================
   placement                    tree builder (release 1.0)   own distribution (191ceb7)
   ============================ ============================ ============================
   R11 and R12                  301.7 to 358.1, mean 334.9   271.1 to 327.6, mean 309.2
   B1 (release 1.0's rebuild)   319.7 to 366.8, mean 344.0   279.2 to 324.3, mean 309.1
   commit a72da59 (make place)  not run                      275.5 to 327.2, mean 308.8
   ============================ ============================ ============================

   These are the link registers' slow arrivals in ps at the end of the stage, on the placement
   estimate (Runs, tree trials T11 to T13). The latest register moves by 3.3 ps between the three
   placements, against 8.7 ps for the tree builder between two, and the SRAM leads came out at
   33.4 to 70.5 ps.
#. Each clock pin gets a BUFx24 input buffer at the pin. The net from the link clock's input buffer
   to the tree's root is the trunk, and it alone keeps a non-default rule. The rule draws it 0.12 um
   wide on M5 and 0.16 um on M7, a fifth of the minimum-width resistance, at 0.048 and 0.064 um
   spacing, and at minimum width with double spacing on M6. A wide M6 wire cannot cross a supply
   strap, whose via stacks leave 0.238 um between pads where it needs 0.304 um. At double spacing
   the router takes the trunk down to M4 under the strap columns, which the clock layers' rule below
   does not allow. Minimum spacing on M6 keeps it on M6 but has not yet routed clean in a whole run
   (Runs, R6). Note that the rule's M5 spacing is less than the 0.072 um that the kit's spacing
   table asks beside a wire wider than 0.025 um, and sign-off checks the table (Runs, R7).
#. The SRAMs hang from a branch of their own: the root drives one more BUFx24 beside it, which
   drives a BUFx12 beside each SRAM's clock pins. Hung from the register tree's nets, as up to
   release 1.0, the SRAM buffers' wires put 7 to 11 ps on the latest register in the trials, and
   one hung on the trunk put 100 ps on every register. An SRAM that still leads its input
   registers by more than 70 ps gets BUFx4 delay buffers ahead of its BUFx12, up to three, to
   bring the lead within 30 to 70 ps. The clock report prints the routed leads as information
   without failing an item.
#. A link port register that arrives more than 25 ps before the mean moves to a new leaf, a BUFx4
   fed from its old one, and moves again if still early.
#. The scan chains keep their flops but are put in order of clock arrival, latest first, one leaf
   after another, so that each shift hop is captured no later than it is launched.
#. The stage stops the run when its latest link register on the estimate, plus the offset from
   this estimate to the extraction at SS, passes 320 ps. The offset, -16.6 ps, is the smaller of
   the two measured with the tree builder's tree (R11: 358.1 ps at the stage, 332.5 ps extracted;
   B1: 366.8 and 350.2 ps); it is to be measured again on the project's own distribution. The
   database is then kept as ``4_1_cts_stopped.odb``, so that a miss shows at the tree and not after
   routing. ``FLOW_CLOCK_INSERTION_STOP`` in the environment sets another bound, for a planted case.

Clock wires route on M5 to M7 above the leaf drivers. Every cell pin is on M1, so each is reached
by a via stack whose landings lie on M2 to M4. A wire piece on M1 to M4 of these nets lies within
5 um of one of its net's pins, and the clock report fails any other. Between a leaf driver and its
registers the router uses M2 and M3 like any short net.

Timing repair after the tree reads the constraints again with propagated clocks, at SS and FF, after
the parasitics have been estimated (the port budgets count from the register nearest the mean arrival
when the constraints are read). ``scan_en``, ``test_mode`` and ``scan_in`` are left free so that shift
hops are repaired too, slew and capacitance are repaired again with margins of 20% and 10%, and a
second stage repairs hold with the ``shift`` constraints, which alone give ``scan_in`` a budget.
At global routing the block is repaired again on the routed estimate with the test inputs free. The
margins there (35 ps setup, 15 ps hold, 40% slew and 25% capacitance) cover the spread of the
extraction over that estimate on run R2's nets.

Repair after routing
--------------------

After detailed routing the block is extracted and repaired on those parasitics, as sign-off reads
them, in up to two rounds. Each round runs in its own session, because the detailed router misreads
wires that an extraction in the same session has rewritten. A round takes these steps:

#. The incremental global route starts, so that it sees every net that the round makes or changes.
   Up to commit aaf1938 it started after the next step, whose new leaf nets then got no guides and
   no wire, with no violation from the router (run R15: two open nets at sign-off).
#. Link port registers more than 25 ps before the mean arrival on the extracted tree, and any link
   register more than 52 ps before the latest, move onto a new leaf buffer (BUFx4) fed from their
   leaf, placed at their centre. The second rule holds the skew to the release's 60 ps: on run
   R15's extraction the earliest registers sat alone behind ICGx3 clones, 67 ps before the latest,
   which the tree stage's balancing on the estimate had not found early (Runs, E15: skew 51.9 ps
   after the pass). A link register whose setup at SS is below +8.2 ps moves the same way when its
   outputs have at least 30 ps of setup slack and its clock is 30 to 52 ps before the latest, so
   that the buffer's delay (about 20 ps) keeps it inside the spread. A path from an input port has
   no clock path in common with its capture register and pays that clock's whole on-chip
   variation, and the long ``br_ready`` net is held from sizing (Runs, E17).
#. Each net over its slew or capacitance limit on the extraction is split by location. The loads
   beyond half the driver's farthest reach go to a new BUFx6f placed at the nearest of them, so
   that each part spans about half the wire. The resizer repairs any violation that is left, with
   margins of 25% and 10%, on the nets still over a limit and no other.
#. Setup is repaired by sizing alone with a 12 ps margin, because a new buffer's wire cannot be
   timed before it is routed; the margin covers the target of +8.2 ps at SS and part of what the
   round's route loses (2 to 6 ps in runs R13 and R15 and trials E12 to E15). In every round each
   cell with a pin on a net whose pins span more than 30 um keeps its master and pins, so that the
   long nets keep their wires.
#. Hold is repaired with a 5 ps margin, with the test inputs free and the ``shift`` budget on
   ``scan_in``.
#. The nets whose pins changed, and those whose wires reach a pin away from its access point across
   a routing tile's edge, are routed again. The trunk is routed again too, on its own guides,
   because the detailed router reads a kept net's wire at the layer's default width and would space
   new wires against that width. Run R7, which kept the trunk's wire, had its one routing violation
   from it. A net of two pins or more left without wire after the route counts as a routing
   violation.
#. The round is kept only if the route has no violation and no antenna net, the sum of the
   shortfalls on the new extraction (setup at SS below +8.2 ps, setup at FF and hold at SS and FF
   below 0) is no worse than in the best database so far (the routed one, or the last round
   kept), and it has no more slew or capacitance violations than that database. Otherwise the
   block goes on as the best database left it, with that database's extraction, also when the
   round's source was a first round handed on without being kept.

The second round runs when the first was kept and left a shortfall or a violation, and also when
the first improved the slacks but added slew or capacitance violations: it then repairs those on
the first round's extraction and is judged against the routed database. Up to commit 191ceb7 such
a first round was rejected and no second round ran; in runs R13 and R14 that left a hold miss of
-7.9 ps at FF, which the first round had met with two slew pins added (Runs, E11). Up to commit
80dd3b5 a round was judged by negative slacks only, so a first round at +6.2 ps (trial E13) had no
second.

The stage reports, for the extraction before and after each round, the link registers' earliest
and latest clock arrival at SS and their skew.

Protocol models
===============

The replay rules and the pipeline that applies them are model-checked with two Murphi models, run by
``make model`` (rumur, outside CI, five minutes each at most).

The message model holds the far transmitter with its replay buffer, retry numbers, echo, compression
contexts and credit pools, a forward and a reverse link that can lose or corrupt whole flits, and this
receiver's acceptance, commit, rollback, duplicate discard, replay wait with a free-running timeout,
context clearing, drop rule and credit returns. It checks that every message is delivered exactly once,
in order and with the right header, that credits are conserved per pool, and that the link can always
drain. It uses sequence numbers modulo 4, retry numbers modulo 2, two replay flits, two messages a
flit, one stream, one channel, one reserved and one shared credit and two queue entries, and it leaves
out the bridge side and lossy credit returns.

The pipeline model steps S1 to S3 cycle by cycle with the valid bits, the sector count, the context SRAM
with both bypasses, the squash, and the queue's lists, free list and pointers. It checks each rebuilt
header against a sequential reference, single ownership of every entry, list order, and the state
after a rollback. It uses two-sector flits, two streams, two entries and one count per channel, takes
acceptance and the CRC result as free inputs, checks an early ``phy_sof`` in a one-entry variant, and
leaves out a missing ``phy_sof``, the output side and liveness.

With the rules as first written, the message model found a wrong rebuild when an acknowledgement
overtook a replay, a lost message when the retry number wrapped during replay wait, and a permanent
stall when whole flits vanished. The pipeline model found in-use counts that a rollback did not lower.
The rules above carry the fixes. The message model also showed that, with a far end that keeps its
duties, no compressed header is dropped in a committed flit and no intact flit causes a credit error,
so ``DROPPED_HEADERS`` and ``CREDIT_ERRORS`` count only a far end's faults.
