=============
Design review
=============

The plan was reviewed before design work by reading and arithmetic: concrete cases worked through the
pipeline, the budgets recomputed, and the clock and power plans checked against the floorplan. A second
reading of the plan added three protocol cases (R1 to R3 below). Each row gives the failing case, its
severity, the fix, and the bench run, model or layout script that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The output side (staging, output register, queue write registers and the 640-bit read mux,
       about 5,100 um2) does not fit the 4,556 um2 band between the macro rows while the west half
       sits near 28%.
     - serious
     - No 20 um window above 65% cell density; some channels' staging is placed west of the
       macros. A shared four-entry FIFO was not taken, because per-channel staging spends bridge
       credits at the moment of transfer and a channel without credit blocks no other.
     - trial placement: density map and timing through the centre (runs/)
   * - 2
     - After a CRC error clears the contexts, the replay's compressed headers for invalid streams are
       dropped in committed flits and their credits never return, so a channel stops for good.
     - serious
     - Channel and pool stand in clear in both header forms, and a dropped message returns its credit
       when its flit commits (none on rollback).
     - message model (credit conservation); ``contexts`` run
   * - 3
     - Static per-channel regions of 32 entries are shorter than one stream's credit round trip, so
       one stream cannot sustain one message per cycle.
     - serious
     - One shared 128-entry queue with per-channel linked lists and a free list; reserved and shared
       credit pools named in each header.
     - message model; pipeline model; ``workload`` run (``headers_per_cycle``)
   * - 4
     - The output register's clock gate (enable ``!br_valid | br_ready``) blocks its own synchronous
       reset while a message is held against ``br_ready`` low.
     - serious
     - Reset also enables every clock gate whose registers hold a valid bit.
     - ``link_reset`` run; four-state reset simulation of the layout netlist
   * - 5
     - A link reset alone in mid-traffic leaves the far transmitter's numbers, the queue's credits and
       the bridge's credits out of step.
     - serious
     - A link reset comes only with a restart of the link layer at both ends and a flush of the
       bridge's channel buffers, as the interface specification states.
     - ``link_reset`` run
   * - 6
     - A hand-built trunk leaves gated branches unbalanced (84 ps) and port registers about 60 ps from
       the mean, and doubles back to the intake.
     - serious
     - The tree builder builds from the pin with clock wires on M5 to M7; SRAM clock pins are hung
       afterwards; every port register within 30 ps of the mean.
     - clock report (insertion, skew, port registers, SRAM clock table) and sign-off ``clocks`` on the
       routed layout of run R2: insertion 423.4 ps and skew 81.5 ps at SS, 31 port registers beyond
       30 ps (run R1: 425.7 ps, 98.1 ps, 551), all open
   * - 7
     - A corrupted sequence number reads as a duplicate and hides a bad CRC; an idle link then never
       replays the flit.
     - moderate
     - The outcome is decided at sector 7 with the CRC; a bad CRC is an error event whatever the
       number.
     - message model; ``errors`` run
   * - 8
     - Commit copies the write tail before sector 7's own allocation, so a flit whose only message is
       in sector 7 never publishes it.
     - moderate
     - Commit includes the same-cycle allocation, and rollback cancels it.
     - pipeline model; ``errors`` run
   * - 9
     - Shrinking a channel's credits during traffic leaves its pointers beyond the new size.
     - moderate
     - Credit and pool settings reach the link domain only in the configuration transfer after a link
       reset.
     - ``registers`` run
   * - 10
     - Behind a two-stage synchroniser the register port leaves reset two edges late, so a write in
       the first cycle after ``ahb_hresetn`` rises is lost.
     - moderate
     - ``ahb_hresetn`` is the bus reset, released in step with ``clk_fabric``, and is used directly.
     - ``fabric_reset`` run
   * - 11
     - The macro pin figures were wrong (210 signal pins, 144 inputs, not 263).
     - moderate
     - Corrected; about one hold buffer per macro input at FF.
     - layout report on the routed layout of run R2: 4,519 hold buffers, 3.28% of the cell area (run
       R1: 5,289, 3.85%)
   * - 12
     - The latency margin was misstated (eight cycles against nine leaves one).
     - minor
     - Corrected.
     - ``latency`` run (``first_message_latency_cycles``)
   * - R1
     - Acknowledgements and retry requests had no path over the link: the flit format named only
       sequence, credit and CRC fields, and the transmit-side group had no output for what the far
       end sends. A bench reading ``tx_retry_req`` directly would pass.
     - serious
     - Sector 0 carries the far end's acknowledgement, retry request and request number, taken from
       every framed flit with a good CRC and presented on ``tx_peer_*``; this port's transmitter
       carries ``tx_ack_seq``, the request and ``tx_retry_id`` to the far end.
     - message model (reverse link); ``replay`` run
   * - R2
     - After a corrupt duplicate in a repeated replay, replay wait accepts a flit that the far end
       encoded before the new request; its compressed headers are dropped and its replay is later
       discarded as a duplicate, so messages are lost.
     - serious
     - Retry requests are numbered; the far end echoes the latest number in sector 0, and only a flit
       with the current number is accepted.
     - message model; ``replay`` run
   * - R3
     - With a reset value of 0, ``tx_ack_seq`` acknowledges flit 0 before it arrives; a corrupted
       flit 0 is then never replayed and the link hangs.
     - serious
     - ``tx_ack_seq`` resets to 4095, one before the first expected number.
     - message model; ``errors`` run
