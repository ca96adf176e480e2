==========================================================
Run R2: output register at the east edge, smaller gate clones
==========================================================

Run R2 took the frozen RTL (commit f84f3eb's content) through ``make signoff`` from a clean clone of
commit 21e2904, with an empty HOME and eight threads. The flow reached the GDS in 1 hour 30 minutes
(synthesis 4 minutes, placement 5, clock trees and their repairs 13, global routing and repair 15,
detailed routing 49 with 0 violations, fill, extraction and the GDS 3). The project's checks and the
whole sign-off run followed, and the run stopped with ``SIGNOFF FAIL`` because the pending rows and
``runs/signoff.csv`` still carried run R1's figures. With the rows updated (commit 5dfd2e0), a
second whole sign-off run on R2's results wrote ``runs/signoff.csv``.

Causes and fixes
================

Run R1 missed setup by 170 ps from ``br_ready`` into the output register's clock gates. The output
register had been placed among the staging slots, up to 130 um from its pins, and the two gates that
combine ``br_ready`` with the arbiter's request sat between them, so ``br_ready`` crossed the block
twice before it reached the gates' enable. In R2 every flop of the output register is held beside its
own pin in four columns at the east edge during global placement, and the two gates are held beside
the ``br_ready`` pin. The placer's regions could not be used, since global placement diverged
(GPL-0305) with a negative utilisation in the region.

The clock gates were cloned to about 128 registers, with clusters of four gates within 25 um on each
leaf. Trials on R1's placement, judged by the slow arrivals after the tree, chose clones of about 64
registers with up to ten gates within 50 um on a leaf:

============================================== ================== ==========
tree (R1's placement)                          slow arrival, ps   mean, ps
============================================== ================== ==========
R1: 128 registers, 4 gates within 25 um        366 to 454         398
64 registers, 4 gates within 25 um             367 to 425         394
32 registers, 4 gates within 25 um             366 to 450         407
64 registers, 10 gates within 50 um (R2)       348 to 409         381
64 registers, 20 gates within 80 um            (run stopped)      405
64 registers, gate root buffers bypassed       360 to 507         423
the same with the gates resized to ICGx5       345 to 430         390
============================================== ================== ==========

``-balance_levels`` changed nothing, and a repeater halfway along the trunk from the south-west pin
gained nothing. On R2's own placement the chosen tree gave 352 to 425 ps.

The repair after the tree read the constraints before the wires were estimated, so the port budgets
counted from a register 36 ps after the mean. The constraints are now read after the estimate. The
scan chains reordered after the tree had been left with long hops over the slew limit, so the
electrical repair runs again after the tree with margins. A new stage repairs hold with the ``shift``
constraints, which alone give ``scan_in`` a budget (27 buffers, 10.2 ps at FF on the estimate).

============================== =========== ===========
after the tree repair, SS       R1          R2
============================== =========== ===========
setup                           -150.8 ps   -7.5 ps
hold buffers added              4,735       3,325
densest 20 um window            78.2%       78.3%
global route, repaired setup    -124.7 ps   +10.1 ps
global route, repaired FF hold  -2.7 ps     +12.4 ps
============================== =========== ===========

Results
=======

Measured on the extracted layout by the project's checks in ``make signoff``:

=========================== ================= ===================== ===================== ==========
item                        limit             R1                    R2                    verdict
=========================== ================= ===================== ===================== ==========
clk_link insertion, SS      350 ps (aim 300)  425.7 ps              423.4 ps              miss
clk_link insertion, FF                        302.0 ps              290.1 ps
clk_link skew, SS           80 ps (aim 60)    98.1 ps               81.5 ps               miss
port registers, SS          within 30 ps      551 of 1,519 beyond   31 of 1,519 beyond    miss
SRAM lead, SS               about 50 ps       -0.9 to 103.8 ps      31.5 to 136.4 ps
hold buffers                under 10% of area 3.85%                 3.28% (4,519)         pass
SLVT share                  at most 25%       4.5% (3.1% of area)   4.6% (3.3% of area)   pass
utilisation, final                            59.8%                 59.9%
=========================== ================= ===================== ===================== ==========

The latest flops are ``br_valid`` and ``br_channel``. They sit beside their pins, away from the other
ungated registers, and the tree builder gave them a leaf of their own at the end of a long wire.

The whole sign-off run (``make signoff``, commit 21e2904):

::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 50 pins over; worst ...g_slot[0].u_slot_gate.u_icg_clone9/SE 0.3513 ns (at most 0.32)
   FAIL  slack        37 of 43 items passed
           fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
           fail setup/func/SS: -0.030209 ns (at least 0), u_receiver.u_intake.s0_data[126]$_DFF_P_/QN to
                u_receiver.u_intake.s1_crc_term[21]$_DFF_P_/D; 90 of 28718 endpoints miss
           fail hold/func/FF: -0.006154 ns (at least 0), br_ready to u_queue.u_output_arbiter.br_channel[1]$_SDFFE_PP0P_/D;
                2 of 28641 endpoints miss
           fail hold/shift/SS: -0.047508 ns (at least 0), scan_in[5] to u_receiver.u_intake.s0_data[328]$_DFF_P_/SI;
                14 of 28661 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk_link: 0.044369 ns (at most 0.04), u_queue.u_output_arbiter.br_channel[1]$_SDFFE_PP0P_/CLK;
                3 of 1394 port registers over
   FAIL  record       15 of 17 items passed
   figures: synth_cells=46552 die_area_um2=24746 core_area_um2=23328 cell_area_um2=10032
            wire_length_um=6.8291e+05 power_mw=165.03 setup_slack_ns=-0.030209 hold_slack_ns=-0.047508
   SIGNOFF FAIL dalesman_rxl (not signed off): 25 passed; failed: slack, record; open: clocks, electrical

With the pending rows of commit 5dfd2e0 (and the bench of commit 008fb7c), ``signoff run
signoff/dalesman_rxl.toml --record`` on R2's results took 16 minutes and ended:

::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        37 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dalesman_rxl (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Against R1, setup went from -170.5 to -30.2 ps and from 107 to 90 endpoints, the br_data outputs now
pass, the slew misses fell from 351 pins to 50, and the port-skew misses from 106 to 3.

What is still open
==================

* Setup at SS, -30.2 ps: the intake's sector register drives the CRC terms from an SDFHx1 output and an
  INVx1, about 130 ps each on the extracted parasitics. The repair at global routing had left 10 ps.
* Hold: two ``br_ready`` paths to ``br_channel`` at FF (-6.2 ps), and the ``scan_in`` ports' first flops
  in shift (-47.5 ps at SS, -38.1 ps at FF). The shift-mode stage met those by 10 ps on the placement
  estimate, and the routed tree clocks the first flops up to 50 ps later than the estimate did.
* Slew: the scan enable at 50 clock-gate clones, repaired with a 20% margin on the estimate.
* Clocks: the insertion, the skew by 1.5 ps, and ``br_valid`` and ``br_channel``, 44 ps late.

The first four call for a repair on the extracted parasitics after routing. Two tries of such a stage
on R2's routed database added 122 cells, but the detailed router then worked on every net that had a
route guide, against the wires it kept, and reported about 1.28 million violations in its first pass.
Both were stopped (run table), and the stage is not in the flow.

The pictures ``runs/routed_r2.png`` and ``runs/routed_r2_small.png`` are of R2's final database.
