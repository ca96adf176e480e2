=====================================================
Run R5: the repair after routing in the chain
=====================================================

Run R5 is ``make signoff`` from a clean clone of commit 33ddb34, with an empty HOME and only
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, at eight threads. It is the first run
whose chain to the GDS holds the repair after routing (stage 5_3, ``flow/eco.tcl``) and the placement
of the ``br_ready`` gates beside their pin. An earlier start of the same commit on another machine was
lost with that machine, with its figures; they are not used here. Run R6 (the same flow with the
trunk's M6 at minimum spacing, six threads) ran beside it and was stopped in detailed routing (below).

Times: synthesis 6 minutes, floorplan to detailed placement 9, clock trees and their repair 14,
global routing and its repair 40, detailed routing 67 (0 violations), the repair after routing 39
(its route 25.4), fill, extraction and the GDS 6, then the project's checks and the whole sign-off
run. ``make signoff`` exited with status 2 (the sign-off run failed) after 4 hours 18 minutes, 3 hours
1 minute of it to the GDS, while run R6 and, for its last hours, trials of the repair stage and R5's
record run shared the machine.

Clock tree and placement
========================

The tree stage read the link registers at 288.6 to 369.1 ps at SS on the placement estimate (mean
343.2 ps), with the SRAM clock pins 41.6 to 69.7 ps ahead of the registers that drive them, and moved
two early port registers onto one new leaf. The densest 20 um window beside the sector pins was 63.5%
after detailed placement, 65.2% after the tree, 71.7% after its repair and 74.7% after global routing.

Estimate against extraction
===========================

=============================== ======================= ======================= ======================
class                           global route, repaired  extracted, before 5_3   after 5_3 (sign-off)
=============================== ======================= ======================= ======================
setup SS                        +5.7 ps                 -7.4 ps                 -11.0 ps, 17 endpoints
hold func FF                    +7.5 ps                 -0.4 ps                 +5.2 ps
hold FF, test inputs free       not reported            -15.0 ps                +5.2 ps
slew over 320 ps (test free)    met with 40% margin     10 pins                 16 (sign-off: 15 at SS)
=============================== ======================= ======================= ======================

Setup lost 13.1 ps from the repaired global route to extraction, inside the 35 ps margin that the
global-route stage keeps, and hold at FF 7.9 ps, inside its 15 ps.

Repair after routing
====================

From ``build/flow/reports/5_3_eco.rpt``:

::

   routed, extracted       slow setup    -7.4 ps, hold    19.0 ps  fast setup   136.0 ps, hold    -0.4 ps
   routed, extracted, test free  slow setup    -7.4 ps, hold     5.3 ps  fast setup   136.0 ps, hold   -15.0 ps
                           slew violations 10, capacitance violations 0
   port register pass 1: mean 320.7 ps, 0 early moved to 0 new leaves
   repaired, before the route  slow setup     5.3 ps, hold    19.0 ps  fast setup   134.6 ps, hold     5.3 ps
   cells added: 32
   nets routed again: 97
   nets routed again for pins reached away from their access points: 33
   detailed route: 25.4 min
   routing violations: 0
   rerouted, extracted     slow setup   -11.0 ps, hold    19.0 ps  fast setup   127.8 ps, hold     5.2 ps
                           slew violations 16, capacitance violations 0
   repair kept: worst negative slacks sum to -11.0 ps after it, -22.4 ps before

The stage met hold everywhere and routed clean, but left setup and slew worse than it found them.
Both come from one net. The extraction showed 10 slew violations on the select net of the output
arbiter, ``net16953``: a BUFx16f (``wire16977``) at (122, 63) um drives 20 loads out to the output
register columns at x = 210 um, over 142 um of wire, 73 um of it on M2 and M3. ``repair_design`` put a
BUFx16f (``wire19139``) beside the driver at (127, 60) um and moved 17 far loads onto it. The stage
had read the extracted parasitics but never estimated any, so the repair timed every net that it
made without a wire (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). The
new net, ``net19115``, was routed with 53 um on M2, 69 um on M3 and 29 um on M4, and read:

::

   wire19139/Y (BUFx16f_ASAP7_75t_R)    17 loads   48.4 fF   slew  17.7 ps
   clone17319/A (BUFx4_ASAP7_75t_SL)    wire delay 126.6 ps  slew 380.1 ps

   setup/func/SS: -0.011034 ns, u_queue.u_output_arbiter.bridge_credit[21]$_SDFFE_PP0P_/QN to
                  u_queue.u_output_arbiter.br_data[477]$_DFF_P_/D; 17 of 29663 endpoints miss,
                  by 0.0496 ns in all

The other five slew pins are the test enables of five clock-gate clones of staging slot 2 in channel
0 (335 to 357 ps), which the stage's slew repair reached but did not bring under the limit.

Trial R5E: the stage was run again on R5's routed database (``5_2_detail_route.odb`` and its
extraction, copied into a folder of its own, eight threads) with one change: parasitics estimated from
the placement before the extraction was read, so that the extraction replaces the estimate on every
routed net and a net that the repair makes or changes is timed on its estimated wire. The
``EST-0027`` warning was gone. Its first try was stopped by the kernel's out-of-memory killer during
the route, with runs R5's sign-off and R6 on the machine; the second ran alone beside R5's record run
and hand-off views:

::

   repaired, before the route  slow setup     5.3 ps, hold    19.0 ps  fast setup   132.0 ps, hold     5.3 ps
   cells added: 32
   nets routed again: 101
   detailed route: 28.0 min
   routing violations: 0
   rerouted, extracted     slow setup   -45.5 ps, hold    19.0 ps  fast setup    83.3 ps, hold     5.2 ps
                           slew violations 12, capacitance violations 0
   repair rejected: worst negative slacks sum to -45.5 ps after it, -22.4 ps before; the routed database goes on

So the estimate alone made setup worse (-45.5 ps against R5's -11.0 ps) and left 12 slew pins
(R5: 16). The stage's rule rejected the repair and, as written then, copied the routed database over
the repaired one, so the paths of the -45.5 ps were not read. The change is not in the flow; the
stage now keeps a rejected database as ``5_3_eco_rejected.odb``. The next step is to read those
paths, and the buffers' places beside the wires they were routed on, before any further change.

Trial E2: the stage of commit 408d6d6, unchanged, was run a second time on R5's repaired database
(``5_3_eco.odb`` with the extraction that the first round made of it), to see whether a second
round on the real wires of the first round's nets closes what the first left:

::

   routed, extracted       slow setup   -11.0 ps, hold    19.0 ps  fast setup   127.8 ps, hold     5.2 ps
                           slew violations 16, capacitance violations 0
   repaired, before the route  slow setup     5.1 ps, hold    19.0 ps  fast setup   135.3 ps, hold     5.2 ps
   cells added: 5
   nets routed again: 14
   nets routed again for pins reached away from their access points: 6
   detailed route: 22.9 min
   routing violations: 0
   rerouted, extracted     slow setup   -17.1 ps, hold    19.0 ps  fast setup   119.1 ps, hold     5.2 ps
                           slew violations 5, capacitance violations 0
   repair rejected: worst negative slacks sum to -17.1 ps after it, -11.0 ps before; the routed database goes on (5_3_eco_rejected.odb)

A second round took the slew pins from 16 to 5 but setup from -11.0 to -17.1 ps, so each round of
this stage still loses 16 to 22 ps of setup between its estimate before the route (+5.1 to +5.3 ps)
and the extraction after it. That loss, not the number of rounds, is what the stage must fix first.
The worst path of E2 (read from its rejected database and extraction) is R5's path with one more
buffer: the second round put a BUFx12f (``wire19169``) after ``wire19139``, again near the driver,
and moved 14 far loads onto it (41.6 fF); the wire from it to ``clone17319/A`` still takes 109 ps at
SS. The repair splits the long net at its driver end, because it times the new net without a wire,
where the net needs a buffer part way along its route.

Sign-off
========

The whole sign-off run on R5's results, with the pending rows of run R3 (commit 33ddb34):

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst clone17319/A 0.3862 ns (at most 0.32), place9011/A 0.3837 ns (at most 0.32)
   FAIL  slack        41 of 43 items passed
           fail pending/hold/shift/*: nothing fails under the pending row dalesman_rxl:slack:hold/shift/*: remove the row
           fail setup/func/SS: -0.011034 ns (at least 0), u_queue.u_output_arbiter.bridge_credit[21]$_SDFFE_PP0P_/QN to u_queue.u_output_arbiter.br_data[477]$_DFF_P_/D; 17 of 29663 endpoints miss, by 0.0496 ns in all
   FAIL  record       15 of 17 items passed
           fail hold_slack_ns: 0.005157, recorded as -0.013217 (within 0.016)
           fail setup_slack_ns: -0.011034, recorded as -0.06472 (within 0.016)
   figures: ... cell_area_um2=9808.2 wire_length_um=6.8285e+05 power_mw=162.56 setup_slack_ns=-0.011034 hold_slack_ns=0.005157
   SIGNOFF FAIL dalesman_rxl (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, among them clocks (port skew 19.4 ps at SS against 40, clock-pin slew
46.6 ps at TT against 60), hold in both modes at every corner (worst +5.2 ps at FF), drc, lvs, ir
(1.57%) and routing. The record and the shift-hold row failed because ``runs/signoff.csv`` and
``signoff/pending`` still held R3's figures; both were then brought up to R5 (``signoff run
signoff/dalesman_rxl.toml --record`` in the same clone, with the pending rows of setup, slew and the
clock report's layer item). That run took 32 minutes 45 seconds, beside other work, and ended:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        41 of 42 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dalesman_rxl (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
==============

From ``build/project_checks`` of the run:

::

   PASS clk_link_insertion     345.0 ps at slow to u_receiver.u_decompressor.s3_context[92]$_DFF_P_/CLK, limit 350 ps; 247.9 ps at fast
   PASS clk_link_skew          74.8 ps at slow over 13528 flops (270.2 to 345.0 ps), limit 80 ps; 56.0 ps at fast
   INFO clk_link_segments  slow: input 49.8 ps, trunk 70.8 ps, distribution 166.2 mean 184.0 latest, leaf 34.1 mean 47.1 latest (1252 leaf drivers)
   PASS port_registers         0 of 1519 beyond 30 ps of their clock's mean, worst +22.7 ps at fast (u_receiver.u_intake.s0_data[184]$_DFF_P_/CLK)
   FAIL clock_layers           84 link-tree nets above the leaf drivers, 0 without wire, 7 with wire on M1 to M4 beyond 5 um of their pins (farthest 74.48 um); um by layer: M2 119, M3 346, M4 314, M5 1990, M6 2305, M7 54
   INFO sram_lead              25.8 to 77.0 ps at slow (positive where the SRAM clock pin is the earlier)
   PASS hold_buffers           4199 instances named hold[0-9]*, 306.1 um2 of 9808.2 um2 standard cells, 3.12%, limit 10%
   PASS slvt_share             4637 of 56229 standard cells, 8.2% by count, limit 25%; 8.8% by area
   PASS pin_sides              1484 pins on their edges

The scan shift simulation passed on all 20 chains, the four-state reset simulation found every
control output known, every planted fault of the measurement and netlist checks failed as expected,
and ``tb/context_port.sh`` passed with both planted faults caught.

The link tree now meets its insertion limit (345.0 ps at SS against 350, R3 360.0) and skew (74.8 ps
against 80; R3 55.1), with the mean arrival at 298.4 ps at SS. Skew grew because the earliest
register now arrives at 270.2 ps; this was not looked into. The SRAM leads (25.8 to 77.0 ps at SS)
fall outside the 30 to 70 ps window of the specification at both ends; the clock table gives each pin.

Run R6
======

Run R6 was ``make signoff`` from a clean clone of commit b634df8 (the flow of commit f79f8f8: the
trunk's M6 at minimum spacing) at six threads, beside R5. Its tree stage read the link registers at
321.7 to 366.4 ps at SS on the estimate (mean 344.6 ps), and global routing ended its repair at +5.3
ps of setup and +13.9 ps of hold at FF (densest window 74.2%). Detailed routing went from 31,088
violations after the first pass to 3 after the 14th optimisation pass, and stayed at 3 for eight
passes; after three hours it was stopped, so the router never wrote its violation report and the 3
were not located. The rule is out of the flow again until it routes clean.

What is open
============

* Setup at SS, -11.0 ps, and 15 slew pins, both from the repair after routing's new net (above).
  Estimating the new nets' wires (trial R5E) made setup worse, -45.5 ps, and is not in the flow.
* The clock report's layer item: the trunk's horizontal M6 run drops to M4 under the strap columns.
* SRAM leads of 25.8 to 77.0 ps at SS against the specification's 30 to 70 ps.
* Design review rows C1, C2, C3 and C6 were measured, not changed.

Pictures: ``runs/routed_r5.png`` and ``runs/routed_r5_small.png`` (R5's final database),
``runs/clock_tree_r5.png`` (the link tree above the leaf drivers).
