=======================================================
Run R24: the clean build of the link control's CRC rule
=======================================================

``make signoff FLOW_THREADS=8`` from a clean clone of commit 21685dc, with an empty HOME, on this
machine, started at 14:54 UTC. Beside it ran the hand-off views of R21's database (two sessions of three
threads, to 15:03), a bench run in a scratch clone (four threads) and a bench investigation at six channels (two
threads).
Commit 21685dc holds the link control's rule that a flit whose sector 7 holds a full header never has
a good CRC (8d3498c), the repair stage's put-back of the best database after a failed route (8d3498c)
and its late-capture pass (973a325), and the ``runs/signoff.csv`` written from R21's results.

``make signoff`` ended at 18:25 UTC, 3 hours 32 minutes after its start, with exit status 0. Its
sign-off run ended ``SIGNOFF PASS dalesman_rxl: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``, and its record check passed 17 of 17 items against the committed
``runs/signoff.csv``, whose figures (R21's) its own figures line repeats digit for digit. Project
checks: ``OPEN clock_report: pending clock_layers``, and PASS for layout_report, measure_faults,
scan_shift, reset_sim, netlist_faults, context_port, clock_table, clock_table_check,
clock_table_faults and clock_table_check_faults. ``make -j2 handoff FLOW_THREADS=8`` and ``make
handoff-faults`` then ran in the same clone from 19:02 to 19:10 and passed: the written SDC within
1.612 ps of the project's at SS and FF in both modes, 1,482 signal pins on their edges, and both
planted faults failed. Before them, a dry run (``make -n``) of the hand-off listed every flow stage,
since a dry run cannot see that a content stamp kept its content; the real run remade no stage.

Stage ends (log times, UTC): synthesis 14:59, placement 15:05, clock tree 15:11, repairs after the
tree 15:18, global routing 15:45, detailed routing 16:36, repair after routing 17:18 (two rounds),
final database and GDS 17:21: 2 hours 27 minutes to the GDS.

R24 built R21's layout. Its reports from synthesis to detailed routing equal R20's byte for byte, and
so do its ``3_4_detail_place.odb`` and ``4_1_cts.odb`` by md5. The later databases
differ in md5, as between earlier runs, but the detailed-route report, the final report, ``final.def``
and ``final.v`` equal R21's byte for byte, ``final_slow.spef`` differs only in its date line, and
KLayout's layout comparison found the two GDS files equal in geometry (they differ in their time
stamps). The repair's report differs from R21's only in the router's times.

Repair after routing (``build/flow/reports/5_3_eco.rpt``, excerpt)
==================================================================

::

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted       slow setup    -4.1 ps, hold    26.3 ps  fast setup   123.5 ps, hold     7.7 ps
                           link registers at SS: earliest 255.8 ps, latest 312.2 ps, skew 56.4 ps
   early register pass 1: 4 registers with setup below 8.2 ps, launch slack of 30.0 ps or more and a clock 30.0 ps or more before the latest
   early register pass 1: mean 287.5 ps, 23 moved to 11 new leaves
   repaired, before the route  slow setup     6.1 ps, hold    17.5 ps  fast setup   127.1 ps, hold     5.1 ps
   detailed route: 13.9 min
   routing violations: 0
   rerouted, extracted     slow setup     6.6 ps, hold    15.0 ps  fast setup   127.3 ps, hold     3.4 ps
   repair kept: shortfalls sum to -1.6 ps after it, -12.3 ps before (-12.3 ps in 5_2_detail_route.odb, the best so far), slew and capacitance violations 0 after it, 0 in 5_2_detail_route.odb
   round 2, on 5_3_eco_1.odb and 5_3_eco_1.spef
   repaired, before the route  slow setup     6.6 ps, hold    26.3 ps  fast setup   127.3 ps, hold     5.7 ps
   detailed route: 9.2 min
   routing violations: 0
   rerouted, extracted     slow setup     7.6 ps, hold    26.4 ps  fast setup   128.3 ps, hold     5.7 ps
                           link registers at SS: earliest 250.2 ps, latest 301.4 ps, skew 51.1 ps
   repair kept: shortfalls sum to -0.6 ps after it, -1.6 ps before (-1.6 ps in 5_3_eco_1.odb, the best so far), slew and capacitance violations 0 after it, 0 in 5_3_eco_1.odb

The worst path before the repair ran from ``br_ready`` to the channel 0 staging flags
(``u_queue.u_output_arbiter.g_channel[0].u_staging``), whose capture clock arrived early. The
late-capture pass moved four such registers onto later leaves.

Figures
=======

================================ ======================== ===================================
figure                           R24                      source
================================ ======================== ===================================
synthesised cells                46,787                   sign-off ``size``
setup, SS / TT / FF              +7.6 / +86.9 / +128.7 ps sign-off ``slack``
hold, worst (FF, both modes)     +5.7 ps                  sign-off ``slack``
link insertion, SS / FF          301.4 / 220.0 ps         clock report
link skew, SS / FF               51.1 / 46.8 ps           clock report
port registers beyond 30 ps      0 of 1,519 (-24.7 ps)    clock report
tree nets on M1 to M4 off a pin  6 of 178, 70.2 um        clock report (pending)
SRAM clock leads, SS             14.6 to 73.1 ps          clock report
hold buffers                     4,039, 3.00% of area     layout report
SLVT share                       6.8% of cells            layout report
utilisation, routed              58.9%                    layout report
wire                             675,580 um               sign-off ``routing``
power at TT                      162.4 mW                 sign-off ``power``
static IR drop                   VDD 1.42%, VSS 1.57%     sign-off ``ir``
================================ ======================== ===================================

Not met or not checked
======================

- Setup at SS is +7.6 ps, short of the +8.2 ps that the repair aims at and that release 1.0 had.
- The clock report's item on the tree's layers fails (6 of 178 nets, farthest 70.2 um) and stays
  pending. The 70.2 um net was not looked into.
- The SRAM clock leads are 14.6 to 73.1 ps at SS against the 30 to 70 ps window, reported and judged
  by no check.
- The trial of the put-back after a failed route is E16 (Runs), on R20's database; R24's own rounds
  both routed clean, so R24 did not take that path.
