========================================
Run R17: the record run of release 1.1
========================================

``make signoff FLOW_THREADS=8`` from a clean clone of commit 6b8b12b, with an empty HOME, on this
machine, started at 17:44 UTC. Beside it ran trial E15's second round (four threads, to 18:05) and
``.ci/run`` (to 18:22). ``signoff run signoff/dalesman_rxl.toml --record -j 6 --out
build/signoff_record`` was started in the same clone at 19:52, once the GDS was written, beside
``make signoff``'s own checks; it wrote ``runs/signoff.csv`` of release 1.1's commit.

``make signoff`` ended at 20:32 UTC with exit status 0; its own sign-off run ended ``SIGNOFF PASS
dalesman_rxl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, with the
record check reading the file that the ``--record`` run had written into the clone 13 minutes
before (not commit 6b8b12b's file). Project checks: ``OPEN clock_report: pending clock_layers``, and
PASS for layout_report, measure_faults, scan_shift, reset_sim, netlist_faults, context_port,
clock_table, clock_table_check, clock_table_faults and clock_table_check_faults.

Stage ends (log times, UTC): synthesis 17:47, placement 17:51, clock tree 17:56, repairs after the
tree 18:00, global routing 18:22, detailed routing 18:58, repair after routing 19:35 (two rounds),
final database and GDS 19:38: 1 hour 54 minutes to the GDS.

Up to detailed routing R17 built R13's databases: its ``5_2_detail_route.odb`` has the md5 of R13's
(both at eight threads), and its detailed-route report equals R15's. The repair after routing gave
trial E15's figures line for line; only the router's times and the wording of the pass lines
differ (E15 ran at four threads on R15's routed database, R17 at eight).

Repair after routing (``build/flow/reports/5_3_eco.rpt``, excerpt)
==================================================================

::

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted       slow setup     0.4 ps, hold    21.8 ps  fast setup   139.1 ps, hold    -7.9 ps
   routed, extracted, test free  slow setup     0.4 ps, hold    21.8 ps  fast setup   139.1 ps, hold    -7.9 ps
                           slew violations 0, capacitance violations 0
                           link registers at SS: earliest 241.2 ps, latest 308.2 ps, skew 67.0 ps
   early register pass 1: latest 308.2 ps, 18 port registers more than 25.0 ps before the mean, 95 registers more than 52.0 ps before the latest
   early register pass 1: mean 280.5 ps, 113 moved to 35 new leaves
   early register pass 2: latest 308.2 ps, 0 port registers more than 25.0 ps before the mean, 2 registers more than 52.0 ps before the latest
   early register pass 2: mean 280.7 ps, 2 moved to 1 new leaves
   slew and capacitance violations before the repair: 0
   slew and capacitance violations after the split: 0
   cells held on nets spanning more than 30.0 um: 27528
   repaired, before the route  slow setup     9.3 ps, hold    23.8 ps  fast setup   139.1 ps, hold     5.0 ps
   cells added: 68
   nets routed again: 188
   nets routed again for pins reached away from their access points: 65
   nets with a wide-wire rule routed again on their guides: 1
   nets without wires before the detailed route: 254
   detailed route: 11.7 min
   routing violations: 0
   nets without wires after the detailed route: 0 
   nets with antenna violations: 0
   rerouted, extracted     slow setup     5.9 ps, hold    22.1 ps  fast setup   138.9 ps, hold     4.0 ps
   rerouted, extracted, test free  slow setup     5.9 ps, hold    22.1 ps  fast setup   138.9 ps, hold     4.0 ps
                           slew violations 0, capacitance violations 0
                           link registers at SS: earliest 256.4 ps, latest 308.3 ps, skew 51.9 ps
   repair kept: shortfalls sum to -2.3 ps after it, -15.6 ps before (-15.6 ps in 5_2_detail_route.odb, the best so far), slew and capacitance violations 0 after it, 0 in 5_2_detail_route.odb
   round 2, on 5_3_eco_1.odb and 5_3_eco_1.spef
   routed, extracted       slow setup     5.9 ps, hold    22.1 ps  fast setup   138.9 ps, hold     4.0 ps
   routed, extracted, test free  slow setup     5.9 ps, hold    22.1 ps  fast setup   138.9 ps, hold     4.0 ps
                           slew violations 0, capacitance violations 0
                           link registers at SS: earliest 256.4 ps, latest 308.3 ps, skew 51.9 ps
   early register pass 1: latest 308.3 ps, 0 port registers more than 25.0 ps before the mean, 0 registers more than 52.0 ps before the latest
   early register pass 1: mean 280.7 ps, 0 moved to 0 new leaves
   slew and capacitance violations before the repair: 0
   slew and capacitance violations after the split: 0
   cells held on nets spanning more than 30.0 um: 27530
   repaired, before the route  slow setup    12.3 ps, hold    28.3 ps  fast setup   138.9 ps, hold     5.0 ps
   cells added: 4
   nets routed again: 20
   nets routed again for pins reached away from their access points: 18
   nets with a wide-wire rule routed again on their guides: 1
   nets without wires before the detailed route: 39
   detailed route: 9.4 min
   routing violations: 0
   nets without wires after the detailed route: 0 
   nets with antenna violations: 0
   rerouted, extracted     slow setup     6.7 ps, hold    28.3 ps  fast setup   138.9 ps, hold     5.0 ps
   rerouted, extracted, test free  slow setup     6.7 ps, hold    28.3 ps  fast setup   138.9 ps, hold     5.0 ps
                           slew violations 0, capacitance violations 0
                           link registers at SS: earliest 256.4 ps, latest 308.3 ps, skew 51.9 ps
   repair kept: shortfalls sum to -1.5 ps after it, -2.3 ps before (-2.3 ps in 5_3_eco_1.odb, the best so far), slew and capacitance violations 0 after it, 0 in 5_3_eco_1.odb

Project checks (``make signoff``'s log, clock report and layout report, excerpt)
==================================================================================

::

   PASS clk_link_tree          propagated, 366 buffers and inverters, 0 sinks on the port net; on final.odb with final_slow.spef and final_fast.spef
   PASS clk_fabric_tree        propagated, 47 buffers and inverters, 0 sinks on the port net; on final.odb with final_slow.spef and final_fast.spef
   PASS sram_clocks            28 of 28 clocked by clk_link; on final.odb with final_slow.spef and final_fast.spef
   PASS flop_clocks            13528 on clk_link, 203 on clk_fabric; on final.odb with final_slow.spef and final_fast.spef
   PASS clk_link_insertion     308.3 ps at slow to u_receiver.u_decompressor.s3_context[60]$_DFF_P_/CLK, limit 350 ps; 223.0 ps at fast; on final.odb with final_slow.spef and final_fast.spef
   PASS clk_link_skew          51.9 ps at slow over 13528 flops (256.4 to 308.3 ps), limit 80 ps; 45.6 ps at fast; on final.odb with final_slow.spef and final_fast.spef
   PASS clk_fabric_insertion   184.0 ps at slow to u_register_port.res_credits[18]$_SDFF_PN0_/CLK, limit 350 ps; 131.1 ps at fast; on final.odb with final_slow.spef and final_fast.spef
   PASS clk_fabric_skew        24.7 ps at slow over 203 flops (159.3 to 184.0 ps), limit 80 ps; 26.4 ps at fast; on final.odb with final_slow.spef and final_fast.spef
   INFO clk_link_segments  slow: input 49.9 ps (budget 50), trunk 62.2 ps (budget 70), distribution 135.6 mean 161.3 latest (budget 140), leaf 33.0 mean 46.6 latest (budget 40) (1275 leaf drivers)
   INFO clk_link_segments  fast: input 27.6 ps (budget 35), trunk 50.3 ps (budget 50), distribution 102.1 mean 125.4 latest (budget 100), leaf 19.9 mean 31.2 latest (budget 28) (1275 leaf drivers)
   PASS port_registers         0 of 1519 beyond 30 ps of their clock's mean, worst -21.8 ps at slow (u_receiver.u_link_control.tx_peer_retry_id[1]$_SDFFE_PP0P_/CLK); on final.odb with final_slow.spef and final_fast.spef
   FAIL clock_layers           182 link-tree nets above the leaf drivers, 0 without wire, 6 with wire on M1 to M4 beyond 5 um of their pins (farthest 16.38 um); um by layer: M2 94, M3 354, M4 313, M5 2253, M6 2422, M7 11; on final.odb with final_slow.spef and final_fast.spef
   INFO sram_lead              10.3 to 65.4 ps at slow (positive where the SRAM clock pin is the earlier), in build/measure/clock_table.txt; on final.odb with final_slow.spef and final_fast.spef
   PASS hold_buffers           4369 instances named hold[0-9]*, 318.5 um2 of 9878.5 um2 standard cells, 3.22%, limit 10% (4369 BUFx2_ASAP7_75t_R); on final.odb
   PASS slvt_share             4323 of 56657 standard cells, 7.6% by count, limit 25%; 8.3% by area; on final.odb
   INFO utilisation            59.2% (cells 9878.5 um2, macros 3932.5 um2, core 23328.0 um2; taps 160.6 um2 aside), 52.0% at the floorplan (2_2_scan_swap.odb), against its starting 52%; no limit binds after the floorplan; on final.odb
   PASS pin_sides              1484 pins on their edges; on final.odb
   FAIL pin_sides              1 pins, first br_valid on the west edge at x 0.00 um; on pin_moved.odb

Sign-off with ``--record`` (``build/signoff_record``, excerpt)
==============================================================

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  crossings    9 of 9 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 273 s
   PASS  slack        42 of 42 items passed, 275 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  macros       7 of 7 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 505 s
   PASS  rtl          7 of 7 items passed, 532 s
   PASS  bench        16 of 16 items passed, 917 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  clocks       16 of 16 items passed, 971 s
   PASS  exceptions   3 of 3 items passed, 971 s
   PASS  constrained  19 of 19 items passed, 971 s
   PASS  sdc          23 of 23 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_headers_per_cycle=1 bench_first_message_latency_cycles=8 synth_cells=46552 die_area_um2=24746 core_area_um2=23328 cell_area_um2=9878.5 wire_length_um=6.9033e+05 power_mw=162.74 period_ns=0.8 setup_slack_ns=0.006737 hold_slack_ns=0.005009 timed_endpoints=60914 exceptions=19 excepted_endpoints=508 max_delays_ns=0.8
   SIGNOFF PASS dalesman_rxl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from ``report.json`` of that run: setup at SS +6.737 ps, TT +98.562 ps, FF +139.216 ps;
hold in ``func`` at FF +5.009 ps, in ``shift`` at FF +5.009 ps; clock skew 47.3 ps and port skew
21.8 ps (the sign-off's own figures); clock slew 49.0 ps; power 162.74 mW at TT; static IR drop
1.57%; wire 690,326 um; 56,657 placed cells, 9,878.5 um2 of standard cells, 59.9% utilisation.

Pictures: ``runs/routed_r17.png`` (cells and macros) and ``runs/clock_tree_r17.png`` (the link tree
above its leaf drivers), both from R17's ``final.odb`` with ``scripts/layout_picture.tcl`` and
``scripts/clock_tree_picture.tcl``.
