=============
Design review
=============

The plan was reviewed before design work by reading and arithmetic. Concrete cases were worked through
the pipeline, the budgets were recomputed, and the clock and power plans were checked against the
floorplan. A second reading of the plan added three protocol cases, rows R1 to R3 below (these are
review rows, not runs). Each row gives the failing case, its severity, the fix, and the bench run,
model or layout script that covers it. Bench runs are named by their ``+test=`` argument, and layout
figures name the run that measured them.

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
       sits near 28%. The band figure is that of the first estimate's 218 x 109 um core. On the
       fixed 216 x 108 um core the band is about 4,240 um2.
     - serious
     - No 20 um window above 65% cell density, and some channels' staging is placed west of the
       macros. A shared four-entry FIFO was not taken, because per-channel staging spends bridge
       credits at the moment of transfer and a channel without credit blocks no other.
     - Trial placement record (density map and timing through the centre), with the densest window
       at 63.0% in run P3. In run R7 the densest window, beside the sector pins, is 74.7% after
       global routing, over the 65% placement limit (open).
   * - 2
     - After a CRC error clears the contexts, the replay's compressed headers for invalid streams are
       dropped in committed flits and their credits never return, so a channel stops for good.
     - serious
     - Channel and pool stand in clear in both header forms, and a dropped message returns its credit
       when its flit commits (none on rollback).
     - message model (credit conservation) and ``contexts`` run
   * - 3
     - Static per-channel regions of 32 entries are shorter than one stream's credit round trip, so
       one stream cannot sustain one message per cycle.
     - serious
     - One shared 128-entry queue with per-channel linked lists and a free list. Each header names
       the reserved or shared credit pool that paid for it.
     - message model, pipeline model and ``workload`` run (``headers_per_cycle``)
   * - 4
     - The output register's clock gate (enable ``!br_valid | br_ready``) blocks its own synchronous
       reset while a message is held against ``br_ready`` low.
     - serious
     - Reset also enables every clock gate whose registers hold a valid bit.
     - ``link_reset`` run and the four-state reset simulation of the layout netlist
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
     - The tree builder builds from the pin with clock wires on M5 to M7, the SRAM clock pins are
       hung afterwards, and every port register must be within 30 ps of the mean. Runs R1 and R2
       missed with this structure, and it was replaced by the link tree reviewed in rows C1 to C6.
     - Clock report (insertion, skew, port registers, SRAM clock table) and sign-off ``clocks``. Run
       R2 gave insertion 423.4 ps and skew 81.5 ps at SS, with 31 port registers beyond 30 ps (run
       R1: 425.7 ps, 98.1 ps, 551), all over their limits. Run R7 gives 345.2 ps and 74.9 ps at SS
       with no port register beyond 30 ps. These are within the limits of 350 and 80 ps, but above
       the targets of 300 and 60 ps.
   * - 7
     - A corrupted sequence number reads as a duplicate and hides a bad CRC. An idle link then never
       replays the flit.
     - moderate
     - The outcome is decided at sector 7 with the CRC, and a bad CRC is an error event whatever the
       number.
     - message model and ``errors`` run
   * - 8
     - Commit copies the write tail before sector 7's own allocation, so a flit whose only message is
       in sector 7 never publishes it.
     - moderate
     - Commit includes the same-cycle allocation, and rollback cancels it.
     - pipeline model and ``errors`` run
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
     - Corrected. At FF about one hold buffer per macro input is needed.
     - Layout report (hold-buffer area). Run R2 has 4,519 hold buffers, 3.28% of the cell area (run
       R1: 5,289, 3.85%), and run R7 has 4,199, 3.12%, against the 10% limit.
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
     - Sector 0 carries the far end's acknowledgement, retry request and request number. They are
       taken from every framed flit with a good CRC and presented on ``tx_peer_*``. This port's
       transmitter carries ``tx_ack_seq``, the request and ``tx_retry_id`` to the far end.
     - message model (reverse link) and ``replay`` run
   * - R2
     - After a corrupt duplicate in a repeated replay, replay wait accepts a flit that the far end
       encoded before the new request. Its compressed headers are dropped and its replay is later
       discarded as a duplicate, so messages are lost.
     - serious
     - Retry requests are numbered. The far end echoes the latest number in sector 0, and only a
       flit with the current number is accepted.
     - message model and ``replay`` run
   * - R3
     - With a reset value of 0, ``tx_ack_seq`` acknowledges flit 0 before it arrives. A corrupted
       flit 0 is then never replayed and the link hangs.
     - serious
     - ``tx_ack_seq`` resets to 4095, one before the first expected number.
     - message model and ``errors`` run

Clock structure
===============

The changed link-clock plan (input buffer, trunk, distribution and one level of leaf drivers, as in
the specification under Clocks) was reviewed in the same way before run R3, from the requirements, the
plan and the cells' Liberty and technology data. Rows C1 to C6 give what that reading showed. The
figures of the last column are those of the run named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree builder balances arrival only at the leaf drivers' inputs, and nothing balances the
       leaf stage below them. At SS (SLVT, 50 ps input slew) an ICGx4 clone driving 32 flops and
       about 50 um of M2 and M3 wire takes 47.0 ps plus 5.8 ps of wire to its far flop. A BUFx6f
       driving eight flops takes 26.5 ps plus 0.7 ps. Groups of 8 to 32 flops therefore spread by
       about 26 ps at SS and 16 ps at FF (34.1 against 18.4 ps), and at equal load (23 fF) a gated
       group lands 9 ps after a free one (47.0 against 37.7 ps). That is almost half of the 60 ps
       skew target before the distribution adds any, and a full ICGx4 group is 13 ps over the
       40 ps leaf line.
     - serious
     - Partly fixed in commit 191ceb7. The distribution's balancing steps each leaf driver one size
       (ICGx3 to ICGx5, BUFx4f to BUFx24) towards the mean of the leaves' latest registers, on the
       placement estimate, and keeps a pass only if it lowers the latest register. Run R13's leaf
       stage is 33.0 ps mean and 46.2 ps latest at SS, against 33.9 and 46.5 ps in R11.
     - Clock report (``clk_link_segments``, leaf mean and latest), from run R3 on. Run R7 gives a
       leaf stage of 34.1 ps mean and 47.1 ps latest at SS, against the 40 ps leaf line, and skew of
       74.9 ps (target 60 ps, limit 80 ps).
   * - C2
     - Step 5 moves only port registers that arrive early, so a late port register has no repair,
       and the move is judged at one corner. The output register lies at the far east edge on full
       ICGx4 clones (52.8 ps leaf stage at SS against 27.2 ps for an eight-flop BUFx6f group), and
       the plan's own placement estimate of the SLVT tree spans 57 ps (327 to 384 ps at SS). A port
       register in the late part of that range can sit more than 30 ps after the mean, and no step
       pulls it in. The window applies at every corner, but the move is decided on one measurement.
     - moderate
     - Open. The port-register step still moves early registers only. The clock report and the
       sign-off port-register check show whether any register is late.
     - Clock report (``port_registers`` at SS and FF) and sign-off ``clocks``, from run R3 on. Run
       R7 has no port register beyond 30 ps (worst +22.7 ps at FF).
   * - C3
     - The SRAM clock drivers are hung on tree nets after the builder has balanced them, and no step
       balances the tree again. Each one adds its BUFx12 input (1.20 fF, SLVT SS) and a branch to
       the clock pins. Every macro is R0, so ``rclk`` and ``wclk`` sit 31.7 um above the macro's
       lower edge, and in the north row they are at y = 106 um, 32 um north of the band. A branch of
       20 to 35 um at 0.15 to 0.17 fF/um makes 4.4 to 7 fF a macro, against 21 to 27 fF for a net
       one or two levels above the leaf drivers, which is where a 50 ps lead is found. Two or three
       macros on one BUFx16f net slow that driver and the next BUFx12f stage by 3 to 8 ps (Liberty,
       SLVT SS) and add about 3 to 12 ps of wire delay. Every flop under the net then lands 6 to
       20 ps after the flops under nets without SRAMs, and the registers whose lead is measured
       move with it.
     - moderate
     - Fixed in commit 191ceb7. The SRAM buffers hang from a branch of their own, a BUFx24 beside
       the root, so that no register's clock net carries them. In the tree trials, hung from the
       register tree's nets, they had put 7 to 11 ps on the latest register (Runs, tree trials).
     - Clock report (skew at SS), from run R3 on. Run R7 gives 74.9 ps; run R13, with the SRAM
       branch, 67.0 ps, where the ends are registers without SRAMs on their nets (Runs, R13).
   * - C4
     - The trunk's horizontal run on M6 cannot keep its 0.16 um width across the power straps. An
       M6 wire wider than 0.032 um needs 0.072 um to any other shape (spacing table of the
       technology LEF). Every M9 strap drops a via stack to each M2 rail of its own net, and the
       rails alternate VDD and VSS every 0.27 um, so along a run that crosses straps of both nets
       an M6 pad at least 0.032 um high stands every 0.27 um. The wire needs 0.16 + 2 x 0.072 =
       0.304 um clear and finds at most 0.238 um. The run from the south-west pin to the centre of
       the sinks is about 100 um and crosses about 30 straps. The vertical runs on M5 and M7 are
       parallel to the straps and are not affected. At minimum width the trunk's wire delay is
       about 27 ps (1.86 kohm, 25.5 fF and a 2.35 fF root input, Elmore) against about 7 ps with
       the rule, and the root BUFx24 slows from 37 to 45 ps with the slower edge, so the trunk line
       needs about 72 ps against its 50 ps.
     - serious
     - Fixed. The trunk rule is 0.12 um on M5 and 0.16 um on M7, and the trunk is budgeted at
       70 ps. Its resistance is read from the extracted parasitics. Run R3 kept M6 at minimum width
       and double spacing, and the router then took the horizontal run down to M4 under each of 15
       strap columns. A reroute of R3's trunk alone with M6 at minimum width and spacing stayed on
       M6 and reached the root 13.8 ps earlier. The whole flow with that rule (run R6) did not
       converge in detailed routing, so the flow keeps double spacing, and the trunk's dips to M4
       stay open under the clock report's layer item (Runs).
     - Routed DRC (sign-off ``drc``) and the trunk segment in the clock report, from run R3 on. Run
       R7 gives a trunk of 70.8 ps at SS against its 70 ps, and 7 of 84 tree nets with M1 to M4 wire
       beyond 5 um of a pin (open). Its sign-off ``routing`` check found one M5 spacing violation
       between the trunk and a net that the repair after routing routed again (Runs, R7). Trial T9 read the
       stacks' M6 pads at 0.054 um high, not 0.032 um, because pdngen encloses the M5 to M6 cut on
       every side. The kit's VIA56 leaves 0.032 um and clears 53% of the M6 tracks against 15%, but
       five tree nets still dropped to M4 (Runs, T9). VIA56 is in the flow from run R11, whose
       trunk took 63.3 ps at SS, with 3 of 80 tree nets dipping to M4, farthest 21.5 um (open).
   * - C5
     - The clock plan makes the tree buffers and leaf drivers SLVT (about 1,450 cells, 3% of the
       cells), while the plan's budget table still gives flops and clock tree as LVT. The share is
       far inside the 25% limit, but the two statements disagree, and the SRAM clock buffers, delay
       buffers and port-register leaf buffers of steps 4 and 5 have no stated Vt. Their SS to FF
       delay ratio depends on it (BUFx4 at 5 fF: 1.57 in SLVT, 1.66 in LVT), which moves the SRAM
       lead and the port window at FF.
     - minor
     - Fixed. Every clock cell, including the SRAM, delay and port-register buffers, is SLVT, and
       the flops stay LVT (specification, Clocks).
     - Layout report (SLVT share), from run R3 on. Run R7 gives 8.3% of the cells.
   * - C6
     - Ordering each chain by clock arrival, one leaf after another, puts consecutive leaves
       anywhere in the chain's region, because arrival after balancing does not follow location.
       With about 1,380 leaves (1,450 SLVT clock cells less about 70 tree buffers) in 13 chains
       (about 12,900 flops at three channels) there are about 1,370 leaf-to-leaf hops. The flow in
       fact stitches 20 chains, 19 of them in the link domain, so each chain's region is smaller
       than assumed here and the added wire below is likely overstated. In a chain
       region of about 1,800 um2 the mean distance between two random points is 28 um for a square
       and 75 um for a full-width strip, so the order adds about 40 to 100 mm of scan wire (1.3 to
       3.4% of the M2 to M7 tracks over the core) against a few micrometres a hop in location
       order. Strict order is not needed, because a direct QN to SI hop holds at FF while its
       capture leaf is less than about 21 ps late (SDFHx1 LVT clock to QN 35.7 ps, SI hold 6.6 ps,
       uncertainty 8 ps).
     - minor
     - Open. Chains are still ordered leaf by leaf, and the routed wire length has not been
       measured against location order.
     - Scan shift simulation and hold in ``shift`` at sign-off, from run R3 on. Run R7 passes both
       (hold +5.2 ps at FF).
