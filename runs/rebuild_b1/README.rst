Run B1: a rebuild of release 1.0 on another machine
===================================================

Run B1 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit 4aabff7 (release 1.0), with an
empty HOME, on another machine of the project's kind (15 cores, 48 GiB, Yosys 0.69, OpenROAD 26Q2),
from 2026-12-27 01:54 to 07:21 UTC (5 h 27 min), exit status 2. The project received its files;
the ones kept here are copies, unedited, except that machine paths in them read ``<clone>``,
``$FLOW_HOME`` and the like:

======================== ===========================================================================
file                     contents
======================== ===========================================================================
flow-reports/            every stage report of ``build/flow/reports/``
flow-logs/               the global placement, detailed placement and clock-tree stage logs
measure/                 the clock report, layout report and SRAM clock table text
signoff-figures.txt      every figure of the sign-off's report.json
detail-route-passes.txt  the detailed router's passes, violations and times (1 h 25 min in all)
md5sums.txt              md5 of the synthesised netlist, the scan chain files, final.v and final.def
======================== ===========================================================================

The run's whole make output is not kept; these lines of it are (the sign-off's verdict, its
``record`` item and the project checks' summary):

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL dalesman_rxl (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == project checks
      FAIL clock_report
      PASS layout_report
      PASS measure_faults
      PASS scan_shift
      PASS reset_sim
      PASS netlist_faults
      PASS context_port
      FAIL pending row clock_report names no open check
      PASS clock_table
      PASS clock_table_check
      PASS clock_table_faults
      PASS clock_table_check_faults

Figures
-------

- Synthesis: 46,566 cells; ``1_synth.v`` has the md5 of R11's and R12's.
- Global placement: final overflow 0.0496 (R11 and R12: 0.0489); densest 20 um window 63.5% after
  detailed placement.
- Clock-tree stage: 1,106 gate clones and 142 leaf buffers (R11: 1,109 and 143), link registers at
  319.7 to 366.8 ps at SS on the estimate, mean 344.0 ps (R11: 301.7 to 358.1 ps), 5 SRAM delay buffers.
- Detailed routing 1 h 25 min to 0 violations; the repair after routing kept one round, +2.9 ps to
  +8.3 ps at SS.
- Sign-off: setup +8.31 ps at SS, hold +5.64 ps at FF, power 162.86 mW, wire 701,148 um against the
  646,791 um of ``runs/signoff.csv`` (+8.4%), so ``record`` failed. Every design check passed.
- Clock report at SS on the extraction: link insertion 350.2 ps to
  ``u_receiver.u_intake.s0_data[150]`` (limit 350 ps), skew 54.1 ps, 4 of 1,519 port registers
  beyond 30 ps (worst +30.9 ps), layers 2 of 86 nets (17.17 um); segments input 50.6, trunk 67.3,
  distribution 167.4 mean / 187.8 latest, leaf 34.0 / 48.2 ps.

Why the layout moved
--------------------

Every stage report up to and including floorplanning and the power grid equals R12's, and R12's
``2_3_pdn.odb`` written as DEF and Verilog has the same md5 as the database of the same stage
rebuilt later on this machine (below). Global placement is the first stage whose report differs:
its first initial-placement iteration already reports another wirelength (1,050,086,554 in R12,
1,050,090,118 in B1), so the placer started from other fixed positions.

The cause is in the project's global placement script. Before placing, it holds the gates between
``br_ready`` and the output clock gate beside the ``br_ready`` pin, side by side in the order of a
list. That list came from ``lsort -unique`` over the timer's cell objects, whose string forms are
handles that spell the objects' memory addresses (``_c885646f5a550000_p_Instance``). The sort
therefore ordered the cells by address, and the addresses move from one process to the next. The
same script's list, printed twice in a row on R12's database on this machine, came out in two
orders (the output clock gate and ``g_channel[1]``'s staging register changed places), so the held
gates stood at other places and the placement that followed was another.

Two more observations point to this cause and away from the machine or the thread count:

- On this machine, ``make handoff-faults`` in R11's clone rebuilt the flow at four threads (Runs,
  R11). Its reports from global placement to the repair after the tree are byte for byte B1's,
  although B1 ran at eight threads on another machine, and its global placement log differs from B1's
  only in the thread count line.
- R11 and R12, two clean clones on this machine, drew the same order and built the same layout
  (``final.v`` and ``final.def`` byte for byte), which is why the movement was not seen before.

Fixed in commit a72da59: the gates are taken in order of their names, and so are the link port
registers of the tree stage and of the repair after routing, which were taken in the timer's order.
Two clean clones of a72da59, at eight and at four threads (``make place``), then wrote databases
with the same md5 at every stage from floorplanning to detailed placement.
