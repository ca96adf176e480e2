===================================================================
Run R7: the repair after routing split by location, in two rounds
===================================================================

Run R7 is ``make signoff`` from a fresh clone at eight threads, with an empty HOME and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, on the machine that ran R5. The clone was made of
commit 7ae90a6 and started at 00:26. While it ran, the repair after routing was changed and judged on
copies of R5's routed database (trials E3 to E6, in Runs), and the clone was fast-forwarded
three times, each before ``make`` reached what the new commits change:

- to 4e769ba at 02:10, during detailed routing: the split by location and the second round, in
  ``flow/eco.tcl`` and two new settings at the end of ``flow/settings.tcl``;
- to 4a5f7c3 at 03:34 (through 0628797, taken at 03:04, during the first round's route): the cells
  of long nets held in the second round, read by the second round's own session, which started at
  03:14; and the pending rows for setup and slew taken out, read by the sign-off run;
- to ce0bf68 at 05:09, after ``make signoff`` had ended: the pending row for the routing
  violation, read by the record run only.

Every stage up to the repair ran from the files of 7ae90a6, whose content for those stages equals
that of ce0bf68. The first round ran from the files of 4e769ba, which equal ce0bf68's for that round
(the held cells act from the second round on). ``make`` reads each stage's script when it starts the
stage. So R7 ran the flow of ce0bf68, but it is not a clean clone of that commit: a release run
has to show that.

R7 rebuilt R5 exactly up to the repair after routing. Its global route read +5.7 ps at SS after its
repair, its densest 20 um window was 74.7%, and its extraction before the repair read -7.4 ps at SS,
-15.0 ps hold at FF with the test inputs free and 10 slew pins, all as in R5.

Times: synthesis 5 minutes, floorplan to detailed placement 7, clock trees and their repairs 15,
global routing and its repair 38, detailed routing 67 (0 violations), the repair after routing 68
(extraction 1, first round 35 with a route of 24 minutes, second round 32 with a route of 21), fill,
extraction and the GDS 5, so 3 hours 25 minutes to the GDS. The project's checks and the sign-off run
followed; ``make signoff`` ended after about 4 hours 45 minutes. Trials E3 to E6 shared the machine
until 03:34.

Repair after routing
====================

From ``build/flow/reports/5_3_eco.rpt``:

::

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted       slow setup    -7.4 ps, hold    19.0 ps  fast setup   136.0 ps, hold    -0.4 ps
   routed, extracted, test free  slow setup    -7.4 ps, hold     5.3 ps  fast setup   136.0 ps, hold   -15.0 ps
                           slew violations 10, capacitance violations 0
   split: net9100, 28 loads within 86.0 um of its driver; 12 beyond 43.0 um moved to eco_split_119136 at (175.4, 50.9)
   slew and capacitance violations after the split: 0
   repaired, before the route  slow setup     5.3 ps, hold    19.0 ps  fast setup   134.6 ps, hold     5.3 ps
   cells added: 19
   nets without wires before the detailed route: 104
   routing violations: 0
   rerouted, extracted     slow setup    -1.4 ps, hold    19.0 ps  fast setup   127.1 ps, hold     5.2 ps
                           slew violations 0, capacitance violations 0
   repair kept: worst negative slacks sum to -1.4 ps after it, -22.4 ps before
   round 2, on 5_3_eco_1.odb and 5_3_eco_1.spef
   cells held on nets spanning more than 30.0 um: 27755
   repaired, before the route  slow setup     4.3 ps, hold    19.0 ps  fast setup   129.4 ps, hold     5.2 ps
   nets without wires before the detailed route: 20
   routing violations: 0
   rerouted, extracted     slow setup     4.7 ps, hold    19.0 ps  fast setup   129.6 ps, hold     5.2 ps
                           slew violations 0, capacitance violations 0
   repair kept: worst negative slacks sum to 0.0 ps after it, -1.4 ps before

Both rounds equal trials E3 and E6 line for line. The split took the far loads of the output
arbiter's select net (``net9100``, a BUFx10 driving 28 loads over 86 um, 329 to 353 ps at the far
loads) onto a BUFx6f beside the nearest of them, so each part spans about half the wire. The first
round's remaining -1.4 ps came from the resized cells' nets, routed again beside the kept wires: the
30 fF net from the ``br_ready`` buffers to the staging slots' NAND2x2 cost 6.7 ps more than its old
wire. The second round kept the masters and pins of every cell on a net whose pins span more than 30
um, and its 20 routed nets came out 0.4 ps better than the repair's timing on the kept wires.

Sign-off
========

``make signoff`` ended with ``SIGNOFF FAIL dalesman_rxl (not signed off): 28 passed; failed: routing``.
The run compared its figures with R5's in ``runs/signoff.csv`` and ``record`` passed.

=============================== ======================= ======================= ======================
class                           R5 (sign-off)           R7 (sign-off)           limit
=============================== ======================= ======================= ======================
setup, func, SS                 -11.0 ps, 17 endpoints  +4.8 ps                 0
setup, func, TT and FF          +83.1 ps, +127.9 ps     +87.3 ps, +129.6 ps     0
hold, both modes, FF            +5.2 ps                 +5.2 ps                 0
slew                            15 pins over 320 ps     pass                    320 ps at SS
port skew, link, func SS        19.4 ps                 19.4 ps                 40 ps
IR drop (VSS, VDD)              1.57%, 1.42%            1.57%, 1.42%            3%
routing                         pass                    1 violation             clean
power at TT                     162.6 mW                162.5 mW                none
wire length                     682,848 um              682,659 um              none
=============================== ======================= ======================= ======================

The sign-off's ``clocks`` group passed in both runs. The port skew figure that it records, 45.9 ps,
is the shift mode's, against the sign-off's bar of 500 ps in that mode.

The routing check found one violation, ``rules/Metal_Spacing/M5``: ``_35474_ and net13623 at 111.636
43.500 um``. ``net13623`` is the link trunk, whose rule draws it 0.12 um wide on M5 with 0.048 um
spacing. In R5's routed database ``_35474_`` ran on M5 at x = 113.388 um. The first round routed it
again, since a cell on it was resized, and laid a 0.024 um wire at x = 111.660 um from 43.26 to 43.74
um, 0.024 um from the trunk's edge. The kit's spacing table asks 0.072 um beside a wire wider than
0.025 um, and the trunk's rule 0.048 um. The repair's detailed route reported no violation. The
router reads the wire of a net that it keeps at the layer's default width and skips the rule's width,
so it spaced the new wire against a 0.024 um trunk (trial E7, in Runs). The sign-off holds nets with a
rule to the LEF's spacing, as its routing note says. The trunk's rule itself asks less than the kit's
table on M5, and the main detailed route, which draws the trunk itself, kept clear of it in R5 and R7.
The item was pending for R7's record run, and commit 52433ba routes the trunk again in each round of
the repair.

With the routing row in ``signoff/pending`` (commit ce0bf68), ``signoff run signoff/dalesman_rxl.toml
--record`` in R7's clone ended ``SIGNOFF OPEN dalesman_rxl (not signed off): 27 passed; open: routing``
in 39 minutes and wrote R7's figures to ``runs/signoff.csv``. It was started 1.5 minutes before
``make signoff``'s last step, the SRAM clock table's planted faults, had ended; that step reads the
sign-off folder's parasitics, which the record run empties first. Every fault failed with its own
expected item. Run again alone after the record run (5 minutes), every planted fault of the clock
table again failed as expected (``clock table failed each fault as expected``).

Hand-off views
==============

``make handoff`` in R7's clone (with the final database and its files taken as up to date, four
threads, 33 minutes beside the record run and a CI run) wrote every view. The written SDC timed the
block as the project's does in both modes at SS and FF: over the worst 16 to 34 endpoints of each
clock and check, the largest difference was 0.903 ps (setup of ``clk_fabric`` at FF in ``shift``),
and every port budget agreed within 0.902 ps (``ahb_haddr[1]``), against a tolerance of 2.5 ps. The
abstract's 1,482 signal pins sat on their edges of the 220.32 x 112.32 um outline, with ``VSS`` on 45
and ``VDD`` on 32 M9 shapes. ``make handoff-faults`` was not run.

Project checks
==============

All passed except the clock report's layer item, which stays pending as in R5. The SRAM leads lie
outside their window, which the report prints as information:

- link clock: insertion 345.2 ps at SS (limit 350), 247.9 ps at FF; skew 74.9 ps at SS (limit 80);
  segments at SS: input 49.8, trunk 70.8, distribution 166.2 mean and 184.1 latest, leaf 34.1 mean and
  47.1 latest ps;
- port registers: 0 of 1,519 beyond 30 ps, worst +22.7 ps at FF;
- layers: 7 of 84 tree nets with M1 to M4 wire beyond 5 um of a pin, farthest 74.48 um;
- SRAM lead: 25.8 to 77.0 ps at SS against the window of 30 to 70 ps (information only);
- hold buffers 3.12% of cell area (4,199), SLVT 8.3% of cells and 8.8% of area, 58.9% utilisation,
  1,484 pins on their edges (1,482 signal pins and the two supply pins);
- scan shift, reset simulation, netlist faults and the context-port check passed as in R5.

Pictures: ``runs/routed_r7.png`` and ``runs/routed_r7_small.png`` (final database, cells and macros;
the wires are below the picture's resolution) and ``runs/clock_tree_r7.png`` (link tree above its
leaf drivers, 61 nets).
