=================
Integration notes
=================

Dalesman-RXL sits between one port's link PHY and the on-die network bridge. The accelerator has eight
such ports, each with its own instance. The interface specification gives every port and register;
this note gives what the surrounding logic must do.

Clocks and resets
=================

``clk_link`` comes from the PHY at 1.25 GHz and enters at the south-west corner beside the PHY pins.
``clk_fabric`` is the fabric's 500 MHz clock, asynchronous to it. ``rst_link_n`` may be asserted
asynchronously and must be low for at least four ``clk_link`` cycles. ``ahb_hresetn`` is the AHB bus
reset, released in step with ``clk_fabric``, and must be low for at least two ``clk_fabric`` cycles.
Both clocks must run while either reset is released.

A link reset must come with a restart of the link layer at both ends and a flush of the bridge's
channel buffers for this port: sequence numbers restart at 0, the far transmitter's credit pools start
full, and the bridge's credits start at ``BRIDGE_CREDITS``. The receiver raises ``tx_rx_ready`` when it
has loaded its configuration, 12 to 16 ``clk_link`` cycles after the reset with the fabric clock
running and out of reset, and the link layer must not start the far transmitter before that.

Clock and reset crossings
=========================

The two clock domains meet only between the register port (``u_register_port``, on ``clk_fabric``)
and its link-side half (``u_register_link``, on ``clk_link``). Each signal of the configuration and
read handshakes, and the link's ready state, enters the other domain through a two-flip-flop
synchroniser of its own. The configuration, the read address and the read data cross as held data.
Each is written with or before the handshake signal that announces it, stays unchanged until the other
side has answered, and is sampled only under an enable or a clock gate driven from a synchroniser's
output. ``rst_link_n`` is the only asynchronous input. ``ahb_hresetn`` is timed against ``clk_fabric``
and resets the fabric domain alone, so it does not cross.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - crossing
     - kind
     - source
     - destination
     - reason
   * - configuration request
     - synchroniser
     - ``u_register_link.config_request``
     - ``u_sync_config_request``
     - A level of the four-phase configuration handshake, held high until the acknowledgement arrives.
   * - read acknowledgement
     - synchroniser
     - ``u_register_link.read_acknowledge``
     - ``u_sync_read_acknowledge``
     - A level of the four-phase read handshake, held high until the link sees the request fall.
   * - link ready
     - synchroniser
     - ``u_register_link.link_ready``
     - ``u_sync_link_ready``
     - A slow level, low from the link reset until the configuration is loaded. The register port
       answers link-domain accesses with ERROR while it is low.
   * - configuration acknowledgement
     - synchroniser
     - ``u_register_port.config_acknowledge``
     - ``u_sync_config_acknowledge``
     - Follows the synchronised request and stays high until the request falls.
   * - read request
     - synchroniser
     - ``u_register_port.read_request``
     - ``u_sync_read_request``
     - Raised only while the synchronised acknowledgement is low, and held until it rises.
   * - configuration (24 + 16 x ``NUM_CHANNELS`` bits)
     - qualified
     - ``u_register_port.hold_*``
     - ``u_register_link.cfg_*``
     - Written only on the ``clk_fabric`` edge that raises the acknowledgement, and unchanged while it is
       high. Loaded once through ``u_register_link.u_config_gate``, which the acknowledgement out of
       ``u_sync_config_acknowledge`` enables.
   * - read address (6 bits)
     - qualified
     - ``u_register_port.read_address``
     - ``u_register_link.fetch_address``
     - Written with the read request and unchanged until the read ends. Taken in the first cycle in
       which the request out of ``u_sync_read_request`` is high.
   * - read data (32 bits)
     - qualified
     - ``u_register_link.read_data``
     - ``u_register_port.ahb_hrdata``
     - Written on the ``clk_link`` edge that raises the acknowledgement, and unchanged until the request
       falls. Taken only while the outputs of ``u_sync_read_acknowledge`` and ``u_sync_link_ready`` are
       both high.
   * - link reset
     - reset
     - ``rst_link_n``
     - ``u_link_reset_sync``
     - Clears both stages asynchronously and reaches nothing else. The release follows the second
       ``clk_link`` edge at which ``rst_link_n`` is high. ``test_mode`` holds the output inactive.

The constraints bound every path between the two clocks to 800 ps of data-path delay, with no hold
check. At the earliest, held data is sampled two destination cycles after the first stage of its
synchroniser has caught the announcing level. That is at least 1.6 ns after the source edge into
``clk_link`` and 4 ns into ``clk_fabric``, well beyond the 800 ps bound. The synchroniser flops are
scan flops in the chains of their own domain, and no chain ends on a synchroniser stage, so that in
functional use each first stage feeds only its second stage.

The sign-off's crossings check verifies the structure of every crossing above in ``func``. On a
netlist with stitched chains it takes ``shift`` as pure shifting and does not search it. The check
does not judge the stability of the held data or the handshakes under reset. Those are covered by the
testbench, which applies each reset in every cycle of both transfers. RTL simulation never shows a
first stage that resolves a cycle late, so that case is not tested.

Configuration
=============

The configuration registers take effect only at the configuration transfer after a link reset. The
usual sequence is: hold the link in reset, write ``RES_CREDITS``, ``SHARED_CREDITS``,
``BRIDGE_CREDITS`` and ``RETRY_TIMEOUT``, release the link reset, and wait for ``tx_rx_ready``. The far
transmitter must be given the same reserved and shared counts. Their sum should not exceed 128, and
one stream sustains one message per cycle only when its reserved plus shared credits cover the credit
round trip, about 13 cycles inside the block plus the return path through this port's transmitter and
the far end.

Transmit side
=============

This port's transmitter carries ``tx_ack_seq``, ``tx_retry_id`` and a retry request bit (set in the
first flit after each ``tx_retry_req`` pulse) to the far end in the sector 0 link field of its flits,
returns ``tx_credit_*`` to the far transmitter in the credit fields of sectors 1 to 6, and acts on
``tx_peer_*``: it frees its replay buffer up to ``tx_peer_ack_seq``, replays from the flit after it on
``tx_peer_retry_req``, echoes the latest ``tx_peer_retry_id`` it acted on, and adds
``tx_peer_credit_*`` to its own credit pools. The far transmitter's duties in the specification (Errors
and retry) apply to this port's transmitter as well, since the far receiver is another Dalesman-RXL.

Bridge
======

The bridge returns one credit per channel and cycle on ``br_credit``, after it has freed a message
buffer of that channel. ``br_ready`` may stay high: a message is offered only with a bridge credit.

Test
====

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied low. In ``shift`` both clocks run
at 10 ns with ``scan_en`` and ``test_mode`` high. There are 20 chains: chain 0 in the ``clk_fabric``
domain, chains 1 to 19 in the ``clk_link`` domain, each at most 1,000 flops. The scan flops have only
an inverted output, so a chain inverts at each flop; the chain list written by the flow gives each
flop's position.

Timing at the ports
===================

The budgets are those of the constraints, counted from the mean clock arrival at the port registers:
PHY inputs 280 ps, bridge inputs and outputs 400 ps, transmit-side outputs 360 ps, AHB-Lite 1.0 ns
each way, scan ports 3.0 ns in ``shift``. Every port is driven by, or drives, the equivalent of a
``BUFx2`` with 4 fF of load.

The mean clock arrival at the port registers, which the parent's own registers at these ports should
match, was in run R2:

=============== ========= ========= =========
clock           SS        TT        FF
=============== ========= ========= =========
``clk_link``    352.4 ps  276.9 ps  233.5 ps
``clk_fabric``  183.9 ps  139.2 ps  114.3 ps
=============== ========= ========= =========
