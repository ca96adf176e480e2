Runs R13 and R14: two clean clones of commit 191ceb7
====================================================

Run R13 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit 191ceb7 (the designed link
distribution, the SRAM branch and the tree stage's stop, on top of the placement order fix of
a72da59), with an empty HOME and only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. Run R14 is the same at six threads, in another folder and with
another HOME. Both started at 09:10 UTC on this machine and were not fast-forwarded.

Agreement
---------

- The databases of every stage from the floorplan to the repair after the tree's shift hold
  (``2_1_floorplan.odb`` to ``4_3_shift_repair.odb``) and ``scan_chains_cts.txt`` have the same md5
  in R13 and R14, and ``3_4_detail_place.odb`` has the md5 of D1's (Runs).
- The detailed router went through the same passes with the same violation counts (29,993 after the
  first, 0 at the end), and ``5_2_detail_route.odb`` written as DEF is byte for byte the same. The
  binary databases differ, and the extraction ``5_3_eco_routed.spef`` differs only in its
  ``*DATE`` line.
- The repair after routing read the same extraction and planned the same first round.

- The repair after routing kept nothing in either (below), with reports equal but for the minutes
  its route took (21.1 and 24.2), and ``final.v``, ``final.def`` and ``scan_chains_cts.txt`` are
  byte for byte the same in R13 and R14.

So at eight and six threads, in two folders, the flow builds the same layout to the GDS.

Clock tree stage (R13 = R14)
----------------------------

.. code-block:: text

   link leaf drivers: 1133 gate clones, 141 leaf buffers
   link distribution: root, 2 levels of boxes (BUFx24, BUFx24), 20 boxes at the last level, 148 clusters for 1274 leaf drivers
   link distribution as built: registers at 276.9 to 331.0 ps
   link distribution kept: registers at 274.1 to 325.7 ps
   SRAM branch: clk_link_sram_net, 162.9 ps at its driver
   link distribution with the SRAM buffers: registers at 275.1 to 326.7 ps
   clk_link   registers 13528, slow arrival 275.5 to 327.2 ps, mean 308.8 ps
   clk_link latest register 327.2 ps on the estimate, 310.6 ps with the offset of -16.6 ps to the extraction; bound 320.0 ps
   densest 20 um window 65.8% at (72.2, 2.2) um

SRAM leads at the stage: 33.4 to 67.8 ps.

Routing and the repair after routing (R13)
------------------------------------------

Global routing and its repair: setup -37.1 ps at SS before, +6.3 ps after; hold at FF -15.1 ps
before, +12.2 ps after; densest 20 um window 75.9%. Detailed routing took 59 minutes (to 11:09) to 0
violations, in 17 passes.

.. code-block:: text

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted       slow setup     0.4 ps, hold    21.8 ps  fast setup   139.1 ps, hold    -7.9 ps
   port register pass 1: mean 280.5 ps, 18 early moved to 5 new leaves
   repaired, before the route  slow setup     5.3 ps, hold    25.0 ps  fast setup   139.1 ps, hold     5.0 ps
   rerouted, extracted     slow setup     3.3 ps, hold    25.0 ps  fast setup   138.8 ps, hold     3.6 ps
                           slew violations 2, capacitance violations 0
   repair rejected: worst negative slacks sum to 0.0 ps after it, -7.9 ps before, slew and capacitance violations 2 after it, 0 before; 5_2_detail_route.odb goes on (5_3_eco_rejected.odb)
   extracted               slow setup     0.4 ps, hold    21.8 ps  fast setup   139.1 ps, hold    -7.9 ps

The stage's rule rejected a round that met hold and improved setup, because its route added two
slew pins, and no second round ran, so the routed database with its hold miss of -7.9 ps at FF went
on to the GDS. Commit aaf1938 hands such a round to the next round instead (trial E11 below).

Clock report on R13's final database (SS and FF, extracted)
-----------------------------------------------------------

.. code-block:: text

   PASS clk_link_insertion     308.2 ps at slow to u_receiver.u_decompressor.s3_context[60]$_DFF_P_/CLK, limit 350 ps; 222.9 ps at fast
   PASS clk_link_skew          67.0 ps at slow over 13528 flops (241.2 to 308.2 ps), limit 80 ps; 53.8 ps at fast
   INFO clk_link_segments  slow: input 49.9 ps (budget 50), trunk 62.2 ps (budget 70), distribution 135.4 mean 161.3 latest (budget 140), leaf 33.0 mean 46.2 latest (budget 40) (1274 leaf drivers)
   INFO clk_link_segments  fast: input 27.6 ps (budget 35), trunk 50.3 ps (budget 50), distribution 101.9 mean 125.4 latest (budget 100), leaf 19.8 mean 30.9 latest (budget 28) (1274 leaf drivers)
   PASS port_registers         0 of 1519 beyond 30 ps of their clock's mean, worst -29.3 ps at slow (u_receiver.u_intake.s0_data[516]$_DFF_P_/CLK)
   FAIL clock_layers           176 link-tree nets above the leaf drivers, 0 without wire, 6 with wire on M1 to M4 beyond 5 um of their pins (farthest 16.38 um)
   INFO sram_lead              9.8 to 65.0 ps at slow (positive where the SRAM clock pin is the earlier)

Against the tree stage's estimate, the latest link register came out 19.0 ps earlier (327.2 to
308.2 ps); the offset that the stop uses is -16.6 ps. The link registers' late arrivals at SS on
the extraction, read on R13's final database: 1% at 257.6 ps, 5% at 263.9, median 275.7, 95% at
300.7, 99% at 303.2. The skew of 67.0 ps comes from a few registers at either end: the earliest are
data registers of the output arbiter's staging slots (241.2 to 243.3 ps) and of the decompressor's
``enq_payload`` (244.3 to 246.4 ps); the latest are the decompressor's ``s3_context`` (308.1 to
308.2 ps).

Sign-off on R13's results (its own ``make signoff``)
----------------------------------------------------

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 262 s
           fail hold/func/FF: -0.00788 ns (at least 0), u_queue.u_output_arbiter.g_channel[1].u_staging.g_slot[1].data[28]$_DFF_P_/QN to u_queue.u_output_arbiter.g_channel[1].u_staging.g_slot[1].data[14]$_DFF_P_/SI; 14 of 29610 endpoints miss, by 0.04794 ns in all
           fail hold/shift/FF: -0.00788 ns (at least 0), (the same path); 14 of 29630 endpoints miss, by 0.04794 ns in all
   PASS  clocks       16 of 16 items passed, 1234 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  drc          3 of 3 items passed, 880 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  routing      6 of 6 items passed, 823 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 6.8959e+05, recorded as 6.4679e+05 (within 1.29e+04)
   SIGNOFF FAIL dalesman_rxl (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures (report.json): setup +0.45 ps at SS, +99.4 ps at TT, +139.5 ps at FF; hold -7.88 ps at FF
(func and shift), +21.8 ps at SS; clock latency 260.5 ps and skew 60.6 ps by the sign-off's own
measure, port skew 35.6 ps; power 162.7 mW (macros 118.3, clock 10.7); IR drop 1.57%; wire
689,592 um (+6.6% on R11's recorded 646,791 um, so ``record`` failed, as it must for a new layout
until ``runs/signoff.csv`` is renewed from a run of the new commit). The hold miss is the one that
the rejected repair round had met (-7.9 to +3.6 ps); E11 and run R15 carry the fix.

``make signoff`` ended with exit status 2 at 13:09 (the sign-off's failure). The project checks'
summary, with the pending rule of commit e7bb576:

.. code-block:: text

   == project checks
      OPEN clock_report: pending clock_layers
      PASS layout_report
      PASS measure_faults
      PASS scan_shift
      PASS reset_sim
      PASS netlist_faults
      PASS context_port
      PASS clock_table
      PASS clock_table_check
      PASS clock_table_faults
      PASS clock_table_check_faults

R14's own sign-off ended the same way (``SIGNOFF FAIL dalesman_rxl (not signed off): 26 passed; failed:
slack, record``), and of the 94 figures in the two runs' report.json files only the RTL simulation's
run time differs.


Why the skew grew from the estimate to the extraction
-----------------------------------------------------

The clock paths of R13's earliest and latest registers, read at SS on the tree stage's database with
the estimate and on the final database with the sign-off's extraction (late arrivals, ps, at each
cell's input and output):

.. code-block:: text

   estimate     staging slot data[30] 275.5: input buffer 53.3, root 97.1/137.7, level 1 139.0/166.9, level 2 (1_4_p2) 190.4/227.3, cluster BUFx10 229.5/257.3, ICGx3 with 1 register 258.7/275.5
   extraction   staging slot data[30] 241.2: input buffer 49.9, root 76.0/112.0, level 1 112.7/139.8, level 2 (1_4_p2) 158.8/193.5, cluster BUFx10 196.0/223.0, ICGx3 with 1 register 224.5/241.1
   estimate     s3_context[60] 313.7:        input buffer 53.3, root 97.1/137.7, level 1 139.0/166.1, level 2 (2_3) 187.5/225.1, cluster BUFx12 229.7/268.9, ICGx5 with 24 registers 272.7/312.2
   extraction   s3_context[60] 308.2:        input buffer 49.9, root 76.0/112.0, level 1 112.7/138.4, level 2 (2_3) 171.7/213.0, cluster BUFx12 217.8/257.5, ICGx5 with 24 registers 263.4/303.0

The wide trunk takes 21 ps off both on the extraction. The two paths part at level 1. On the
estimate the wire from level 1 to level 2 takes 23.5 ps to box 1_4_p2 and 21.4 ps to box 2_3; on
the extraction it takes 19.0 and 33.3 ps. So the second quarter's level-1 net (south-east, among
the macro rows) came out 12 ps slower than estimated, while the first quarter's came out faster,
and the leaf drivers' inputs of the two registers stand 39 ps apart against 14 ps on the estimate.
The leaf stage adds 23 ps more on both (an ICGx3 with one register against an ICGx5 with 24). The
balancing, on the estimate, could not see the first part. Not yet done: balancing or sizing the
level-1 and level-2 buffers on the global route's or the extraction's parasitics, and the routes
that the level-1 nets took.
