=======================================
Run R1: clock trees, routing and GDS
=======================================

Run R1 took the RTL of commit f84f3eb (unchanged at RTL freeze) through every stage to a routed
database and a GDS, with the flow of commit 54c4f9c at eight threads, and then through one whole
sign-off run in ``func`` and ``shift``. Synthesis to the repaired tree took 16 minutes, global routing
with its repair 18, detailed routing 69 (0 violations after 27 passes) and fill, extraction and the
GDS 4. The sign-off run took 18.5 minutes.

Clock tree
==========

The first trees missed every clock target. The causes and the fixes carried into R1 were these.

* The port's BUFx2 driver carried the 150 um wire from the south-west pin to the tree's root, 100 ps
  at SS. An input buffer at each clock pin took it to 38 ps.
* The intake and staging gates each drove 640 registers spread over the block, and their subtrees were
  four levels deep. Gates above 160 registers are cloned by location (66 clones); the subtrees are two
  levels deep.
* The tree builder put the SRAMs on a tree of their own. Their clock pins are taken off before the tree
  and each SRAM gets a BUFx12 fed from the tree net that brings it closest to 50 ps before its input
  registers, chosen from the measured arrival in six passes.
* 3,458 of the 4,311 hold misses at FF were shift hops between leaves up to 80 ps apart. The chains are
  now put in order of arrival after the tree, which left 130.
* The router spent over half an hour dropping the tree's non-default rules one net at a time. The tree
  is built without them.

Measured on the extracted layout (``make -f scripts/measure.mk measure``):

=========================== ================= =================== ==========
item                        limit             R1                  verdict
=========================== ================= =================== ==========
clk_link insertion, SS      350 ps (aim 300)  425.7 ps            miss
clk_link insertion, FF                        302.0 ps
clk_link skew, SS           80 ps (aim 60)    98.1 ps             miss
clk_fabric insertion, skew                    204.4 ps, 3.9 ps
port registers, SS          within 30 ps      551 of 1,519 beyond miss
SRAM lead, SS               about 50 ps       -0.9 to 103.8 ps
hold buffers                under 10% of area 5,289, 3.85%        pass
SLVT share                  at most 25%       4.5% (3.1% of area) pass
utilisation, final                            59.8%
=========================== ================= =================== ==========

The clock table (``build/measure/clock_table.txt``, first rows; ps, late arrival with derates):

::

   SRAM clock pin                                             corner      pin | flops      min     mean      max    lead | flops      min     mean      max
   u_queue.u_queue_memory.u_queue_header0.u_macro/rclk        slow      321.0 |     8    351.9    352.7    355.0    31.7 |   768    338.5    349.5    358.2
   u_queue.u_queue_memory.u_queue_header0.u_macro/rclk        fast      223.9 |     8    225.9    226.6    228.9     2.8 |   768    228.2    236.0    241.8
   u_queue.u_queue_memory.u_queue_header0.u_macro/wclk        slow      322.0 |   108    331.5    371.8    389.7    49.8 |
   u_queue.u_queue_memory.u_queue_header0.u_macro/wclk        fast      224.8 |   108    222.4    248.9    267.4    24.1 |
   u_queue.u_queue_memory.u_queue_header1.u_macro/rclk        slow      304.8 |     8    351.9    352.7    355.0    47.9 |   768    339.0    384.1    423.3
   u_queue.u_queue_memory.u_queue_header1.u_macro/rclk        fast      214.0 |     8    225.9    226.6    228.9    12.7 |   768    228.1    263.1    295.2
   u_queue.u_queue_memory.u_queue_header1.u_macro/wclk        slow      305.8 |   103    331.5    376.2    422.8    70.4 |

The trunk from the corner pin to the root still costs about 140 ps at SS, and the upper tree to
the 84 gate sinks another 130, so the gated registers arrive about 100 ps after the free ones.

Routing
=======

Global routing with 0.25 of every layer held back overflowed 4,857 gcells, nearly all on M4 and M6 at
the west ends of the macro rows (x = 100 to 140 um), where the macros block M4 and M6 is the only
horizontal layer over them; M7 was 3.5% used. With 0.15 in general, 0.3 on M2 and 0.05 on M4 and M6
the router finished with no overflow. Detailed routing ended with 0 violations and 0 antenna nets.

Sign-off run
============

``signoff run signoff/dalesman_rxl.toml --record`` at commit 54c4f9c, both modes, every group:

::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        35 of 42 items passed
           fail setup/func/SS: -0.17053 ns, br_ready to u_queue.u_output_arbiter.u_output_gate.u_icg_clone3/ENA
           fail output_setup/func/SS: -0.062016 ns, u_queue.u_output_arbiter.br_data[513]$_DFF_P_/QN to br_data[513]
           fail hold/func/FF: -0.009064 ns, ... s1_payload[339] to ... g_slot[1].data[638]/SI
           fail hold/shift/FF: -0.06934 ns, scan_in[1] to u_receiver.u_decompressor.enq_payload[3]$_DFF_P_/SI
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_link: 0.047711 ns (at most 0.04); 106 of 1394 port registers over
   figures: synth_cells=46552 die_area_um2=24746 core_area_um2=23328 cell_area_um2=10021
            wire_length_um=6.8335e+05 power_mw=165.09 setup_slack_ns=-0.17053 hold_slack_ns=-0.06934
   SIGNOFF FAIL dalesman_rxl (not signed off): 24 passed; failed: structure, slack, clocks, electrical

A second whole run at commit cd3e688, with those inputs listed and the misses in
``signoff/pending``, took 16 minutes and ended:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   OPEN  clocks       13 of 16 items passed
   SIGNOFF OPEN dalesman_rxl (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

The structure miss of the first run was 17 AHB inputs that the register port does not read (``ahb_htrans[0]`` and the
upper half of ``ahb_hwdata``); they are now listed with their reason, and the structure group passes
alone. Every other miss stands in ``signoff/pending`` with its figure and cause. The figures are in
``runs/signoff.csv``, written by that run.

``scripts/project_checks.sh``, the last step of ``make signoff``, ran on R1's results at commit
1642794 in 25 minutes: clock report open (its ``project:clock_report`` row), layout report, scan
shift, reset simulation and the planted faults of both pass, and the whole sign-off run again ends in
SIGNOFF OPEN, now with ``record`` passing against ``runs/signoff.csv``.

Project checks on the final netlist: the scan shift passes on all 20 chains (20 of 20, 13,729 flops,
order of ``build/flow/scan_chains_cts.txt``), and the four-state reset simulation leaves no control
output unknown. Both fail as expected on their planted faults.

What failed or went unchecked
=============================

* Setup at SS: br_ready into the output gate's enable (-170.5 ps). An enable register instead of the
  gate was tried and missed by 104 ps at placement and 139 ps after the tree, so the gate stays. The
  fix left open is a gate hung late on the tree, or a budget for br_ready that the specification does
  not give.
* Shift hold from ``scan_in`` (-69.3 ps) and slew on long scan hops (351 pins at SS): the repair after
  the tree and after global routing never saw the shift constraints, and nothing repaired slew after the
  chains were reordered.
* Insertion, skew and port registers, as in the table above.
* The macro timing is typical only; signoff notes that paths through the SRAMs are estimates.
* The deck ran on 56 of the die's 276 windows, as the sign-off command chose.
* LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck, so no device was
  extracted.
* The IR-drop run fed each supply over its M9 pin shapes with ideal sources, not from bump positions.
* Extraction uses the platform's single rule set, so the slow and fast parasitics are the same.
