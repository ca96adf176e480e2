======================
Dalesman-RXL interface
======================

Dalesman-RXL takes sectors from the PHY on ``clk_link``, delivers messages to the network bridge over
a valid/ready interface with per-channel credits, and reports acknowledgements, retry requests and
credits to the port's own transmitter. Its configuration, counters and status are read and written
over an AHB-Lite slave on ``clk_fabric``. ``NUM_CHANNELS`` is a parameter of the top (3 to 6, 3 in the
hardened block), and ``CHANNEL_ID_WIDTH`` is ``$clog2(NUM_CHANNELS)``.

Ports
=====

Link clock and PHY
------------------

=================== ===== ======= ==============================================================
port                dir   width   meaning
=================== ===== ======= ==============================================================
``clk_link``        in    1       link clock, 1.25 GHz
``rst_link_n``      in    1       link reset, active low, asynchronous assertion
``phy_data``        in    640     sector: header slot in 639:512, payload slot in 511:0
``phy_valid``       in    1       a sector is present in this cycle
``phy_sof``         in    1       the sector is sector 0 of a flit
=================== ===== ======= ==============================================================

The PHY has no back-pressure. A sector is accepted in every cycle in which ``phy_valid`` and
``tx_rx_ready`` are high. ``phy_data`` and ``phy_sof`` are ignored when ``phy_valid`` is low.

Bridge
------

=================== ===== ================== ==================================================
port                dir   width              meaning
=================== ===== ================== ==================================================
``br_valid``        out   1                  a message is offered
``br_ready``        in    1                  the bridge takes the message in this cycle
``br_data``         out   640                full header in 639:512, payload in 511:0
``br_channel``      out   CHANNEL_ID_WIDTH   the message's channel
``br_credit``       in    NUM_CHANNELS       one credit returned for each channel whose bit is high
=================== ===== ================== ==================================================

A message is transferred in each cycle in which ``br_valid`` and ``br_ready`` are both high. While
``br_valid`` is high and ``br_ready`` low, ``br_data`` and ``br_channel`` hold. A message is offered only
when its channel holds a bridge credit, and it spends that credit when it is offered. The bridge can
therefore keep ``br_ready`` high.
``br_credit`` is ignored while ``tx_rx_ready`` is low.

Transmit side
-------------

All are outputs, registered, toward this port's own transmitter and link layer.

========================== ================== =====================================================
port                       width              meaning
========================== ================== =====================================================
``tx_rx_ready``            1                  the receiver is out of reset and configured
``tx_retry_req``           1                  one-cycle pulse: send a retry request to the far end
``tx_retry_id``            4                  number of the current retry request
``tx_ack_seq``             12                 sequence number of the last committed flit, 4095 after reset
``tx_credit_valid``        1                  a credit return to the far transmitter in this cycle
``tx_credit_channel``      CHANNEL_ID_WIDTH   its channel
``tx_credit_pool``         1                  its pool: 0 reserved, 1 shared
``tx_credit_count``        8                  number of credits, 1 to 255
``tx_peer_valid``          1                  one-cycle pulse: the far end's fields below are new
``tx_peer_ack_seq``        12                 the far end's acknowledgement of this port's flits
``tx_peer_retry_req``      1                  with ``tx_peer_valid``: the far end requests a replay
``tx_peer_retry_id``       4                  the number of the far end's request, to be echoed
``tx_peer_credit_valid``   1                  a credit return for this port's transmitter
``tx_peer_credit_channel`` 3                  its channel, as sent by the far receiver
``tx_peer_credit_pool``    1                  its pool
``tx_peer_credit_count``   8                  its count
========================== ================== =====================================================

Every flit that the transmitter sends, a resent one included, must carry its current acknowledgement
(``tx_ack_seq``), request bit, request number (``tx_retry_id``) and echo in the sector 0 link field.
The transmitter sets the request bit in the first flit that it starts after each ``tx_retry_req``
pulse. It must echo the latest ``tx_peer_retry_id`` for which ``tx_peer_retry_req`` was seen, replay
its own flits from ``tx_peer_ack_seq`` + 1 on each such request, and free its replay buffer up to
``tx_peer_ack_seq``. A flit resent unchanged keeps its messages and credit fields.

Register port
-------------

============================ ===== ===== ========================================================
port                         dir   width meaning
============================ ===== ===== ========================================================
``clk_fabric``               in    1     fabric clock, 500 MHz, asynchronous to ``clk_link``
``ahb_hresetn``              in    1     AHB bus reset, active low, released in step with ``clk_fabric``
``ahb_hsel``                 in    1     slave select
``ahb_haddr``                in    12    byte address
``ahb_htrans``               in    2     IDLE 00, BUSY 01, NONSEQ 10, SEQ 11
``ahb_hwrite``               in    1     write
``ahb_hsize``                in    3     size, only 010 (word) is legal
``ahb_hwdata``               in    32    write data, in the data phase
``ahb_hready``               in    1     the previous transfer on the bus has ended
``ahb_hrdata``               out   32    read data
``ahb_hreadyout``            out   1     this slave's transfer ends in this cycle
``ahb_hresp``                out   1     0 OKAY, 1 ERROR
============================ ===== ===== ========================================================

The port is an AHB-Lite slave. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a ``clk_fabric`` edge. IDLE and BUSY transfers get a zero-wait OKAY, and SEQ is taken like
NONSEQ. Fabric-domain registers answer with no wait state. A read of a link-domain register waits
(``ahb_hreadyout`` low) while the value is fetched across the clock boundary. Its data phase lasts five
``clk_fabric`` cycles alone. It lasts seven or eight when it follows another link-domain read at once,
one cycle less for each idle cycle between them, and never fewer than five. It lasts seven in the
first cycles after a fabric reset. ``ahb_hrdata`` holds the last read's data (0 after a fabric reset)
through writes, errors and idle cycles. An ERROR response takes two cycles. These transfers get an
ERROR and have no effect:

- ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
- an address that is not in the register map
- a write to a read-only register
- any access to a link-domain register while the link is not ready, as seen through the synchroniser
  (during a link reset, before the configuration transfer ends, and when the link reset falls during
  the wait and is seen before the value). A read whose value arrives first ends OKAY with it.

Test
----

=================== ===== ======= ==============================================================
port                dir   width   meaning
=================== ===== ======= ==============================================================
``scan_en``         in    1       scan shift enable, also opens every clock gate
``test_mode``       in    1       holds the link reset synchroniser's output inactive
``scan_in``         in    20      chain inputs
``scan_out``        out   20      chain outputs
=================== ===== ======= ==============================================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied low. In scan shift
``scan_en`` and ``test_mode`` are held high, and both clock ports carry 10 ns (100 MHz). Chain 0 is on
``clk_fabric`` and chains 1 to 19 are on ``clk_link``.

Port timing
-----------

The budgets below are the input and output delays of the constraints. They count from the mean clock
arrival of the block's own port registers, and every minimum delay is 0. Every input is driven by a
BUFx2_ASAP7_75t_L, and every port is loaded with 4 fF. The clocks carry 25 ps of setup and 8 ps of hold uncertainty,
and cells and wires are derated by 5% each way.

================================================= ============== ========= ===========================
ports                                             clock          mode      budget
================================================= ============== ========= ===========================
``phy_data``, ``phy_valid``, ``phy_sof``          ``clk_link``   func      input 280 ps
``br_ready``, ``br_credit``                       ``clk_link``   func      input 400 ps
``br_valid``, ``br_data``, ``br_channel``         ``clk_link``   func      output 400 ps
``tx_*``                                          ``clk_link``   func      output 360 ps
``ahb_*`` inputs, ``ahb_hresetn`` included        ``clk_fabric`` func      input 1.0 ns
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``  ``clk_fabric`` func      output 1.0 ns
``scan_in[19:1]``, ``scan_out[19:1]``             ``clk_link``   shift     input and output 3.0 ns
``scan_in[0]``, ``scan_out[0]``                   ``clk_fabric`` shift     input and output 3.0 ns
================================================= ============== ========= ===========================

The functional budgets stay in force in ``shift``. ``rst_link_n`` is not timed against a clock. Its
path from the port to the reset synchroniser is held to 800 ps, with no hold check. In ``func``
``scan_out`` carries no data and is held to 800 ps in the same way.

Registers
=========

Addresses are byte offsets. Unlisted bits read as 0 and are ignored on write.

============= ===================== ====== ====== ==================== ============================================
offset        name                  domain access reset                meaning
============= ===================== ====== ====== ==================== ============================================
0x000         ``ID``                fabric RO     0x52584C0\ *n*       *n* is ``NUM_CHANNELS``
0x004         ``RETRY_TIMEOUT``     fabric RW     0x0000_0400          bits 15:0, replay-wait timeout in link cycles
0x008         ``STATUS``            link   RO     0                    see below
0x010 + 4*c   ``RES_CREDITS[c]``    fabric RW     16                   bits 7:0, reserved credits of channel c
0x030         ``SHARED_CREDITS``    fabric RW     128 - 16 * n         bits 7:0, shared credits
0x040 + 4*c   ``BRIDGE_CREDITS[c]`` fabric RW     16                   bits 7:0, bridge credits of channel c
0x080         ``FLITS_COMMITTED``   link   RO     0                    32 bits, wraps
0x084         ``FORMAT_ERRORS``     link   RO     0                    error events counted as format errors
0x088         ``CREDIT_ERRORS``     link   RO     0                    error events counted as credit errors
0x08C         ``CRC_ERRORS``        link   RO     0                    error events counted as bad CRC
0x090         ``SEQUENCE_ERRORS``   link   RO     0                    error events counted as sequence errors
0x094         ``DUPLICATES``        link   RO     0                    duplicates discarded in normal operation
0x098         ``DROPPED_HEADERS``   link   RO     0                    compressed headers dropped in committed flits
0x09C         ``RETRY_REQUESTS``    link   RO     0                    ``tx_retry_req`` pulses, repeats included
0x0A0         ``RETRY_TIMEOUTS``    link   RO     0                    repeats by the timeout
============= ===================== ====== ====== ==================== ============================================

c runs from 0 to ``NUM_CHANNELS`` - 1, and the offsets of absent channels are not in the map. The counters
from 0x084 to 0x0A0 are 16 bits wide and stop at 0xFFFF. Link-domain registers are cleared by a link
reset, and fabric-domain registers by ``ahb_hresetn``.

======= ======================================
bits    ``STATUS`` field
======= ======================================
0       link ready (``tx_rx_ready``)
1       replay wait
15:4    expected sequence number
19:16   retry number
======= ======================================

Since a link-domain register answers only while the link is ready, ``STATUS`` bit 0 reads 1 whenever
the read succeeds. A link-domain read whose address phase is at the first or second ``clk_fabric``
edge after ``tx_rx_ready`` rises still ends with ERROR. One at the third edge or later is answered (the
fourth when the synchroniser's first stage resolves late).

The configuration registers (``RETRY_TIMEOUT``, ``RES_CREDITS``, ``SHARED_CREDITS``,
``BRIDGE_CREDITS``) take effect only at the configuration transfer after the next link reset. A read
returns the value written, not the one in use. The sum of the reserved and shared credits should not
exceed 128, the queue's size. Where it does, the free list bounds the queue, and a message that finds
it empty is a credit error. One stream alone sustains one message per cycle only when its channel's
reserved credits plus the shared credits cover the credit round trip, which is about 13 cycles inside
the block plus the far end's return path. The defaults give 96 at three channels, but only 48 at six.

Order
-----

Requests that can meet on one resource in one cycle have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - requests in the same cycle
     - outcome
   * - an AHB write to a configuration register and the configuration transfer's copy of it
       (``clk_fabric``)
     - the copy takes the old value, and the new one takes effect after the next link reset
   * - a counter event and a read that fetches that counter (``clk_link``)
     - the read returns the value before the event
   * - a queue entry picked and a new entry allocated on one channel
     - both take effect, and the list stays in arrival order
   * - a pick of a channel and that channel's allocation by the flit in flight
     - the pick sees only committed entries
   * - a staging slot freed and a new pick for it
     - the pick waits one cycle
   * - a bridge credit arriving on a channel and that channel spending one
     - both count, so the counter is unchanged, also at 255
   * - a credit counted into a pending return, and that return leaving on ``tx_credit_*``
     - the new credit stays pending for a later cycle
   * - a valid-bit set and the clearing by an error event
     - the clearing wins
   * - a context write and a read of the same stream on one edge
     - the read takes the bypass
