=====================================================
Run R8: the link trunk routed again in each repair
=====================================================

Run R8 is ``make signoff`` from a clean clone of commit 52433ba at eight threads, with an empty HOME
and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, on the machine that ran R7. It
started at 07:49 and reached the GDS at 11:43. Trial E7 and a CI run shared the machine until 10:15.

Times: synthesis 8 minutes, floorplan to detailed placement 10, clock trees and their repairs 22,
global routing and its repair 44, detailed routing 75 (0 violations), the repair after routing 67
(first round with a route of 23.9 minutes, second round with a route of 21.7), filler cells,
extraction and the GDS 8, so 3 hours 54 minutes to the GDS.

Up to the repair after routing, R8 rebuilt R7. Every stage report from synthesis to detailed routing
is the same file as R7's, and the repair's first lines read the same extraction (-7.4 ps at SS, hold
-15.0 ps at FF with the test inputs free, 10 slew pins).

Cause and fix
=============

R7's one routing violation lay beside the link trunk, which carries a wide-wire rule (0.12 um on M5).
The repair after routing routed a net again beside the trunk's kept wire and left 0.024 um where the
kit's spacing table asks 0.072 um. The detailed router reads the wire of a net that it keeps at the
layer's default width, and skips the rule's width stored in it, so it saw a 0.024 um trunk and judged
the gap legal. ``drt::check_drc`` showed the same blind spot, and reported the violation once the trunk
was held as a special net made of its own shapes (trial E7). Held that way through the repair's route,
the trunk stopped the router with DRT-0053. Commit 52433ba routes the trunk again on its own guides in
each round of the repair, so the router draws it with the rule's widths and spaces its neighbours
against them.

Repair after routing
====================

From ``build/flow/reports/5_3_eco.rpt``:

::

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted, test free  slow setup    -7.4 ps, hold     5.3 ps  fast setup   136.0 ps, hold   -15.0 ps
                           slew violations 10, capacitance violations 0
   split: net9100, 28 loads within 86.0 um of its driver; 12 beyond 43.0 um moved to eco_split_119136 at (175.4, 50.9)
   repaired, before the route  slow setup     5.3 ps, hold    19.0 ps  fast setup   134.6 ps, hold     5.3 ps
   nets with a wide-wire rule routed again on their guides: 1
   nets without wires before the detailed route: 105
   routing violations: 0
   rerouted, extracted     slow setup    -1.2 ps, hold    19.0 ps  fast setup   127.2 ps, hold     5.2 ps
   repair kept: worst negative slacks sum to -1.2 ps after it, -22.4 ps before
   round 2, on 5_3_eco_1.odb and 5_3_eco_1.spef
   port register pass 1: mean 319.5 ps, 0 early moved to 0 new leaves
   repaired, before the route  slow setup     4.4 ps, hold    19.0 ps  fast setup   129.5 ps, hold     5.2 ps
   nets without wires before the detailed route: 21
   routing violations: 0
   rerouted, extracted     slow setup     4.8 ps, hold    19.0 ps  fast setup   129.7 ps, hold     5.2 ps
   repair kept: worst negative slacks sum to 0.0 ps after it, -1.2 ps before

Both rounds equal trial E7 line for line, although E7 ran at six threads. Against R7 the first round
ended 0.2 ps better (-1.2 against -1.4 ps) and the second 0.1 ps better (+4.8 against +4.7 ps). The
trunk routed again on its guides brought the link port registers' mean late arrival at SS from 320.7
to 319.5 ps.

Sign-off
========

``make signoff``'s own sign-off run ended ``SIGNOFF PASS dalesman_rxl: 29 passed``, with ``record``
comparing R8's figures against R7's in ``runs/signoff.csv`` and passing. The
SRAM clock table was then made, and its planted faults were running when the machine was shut down,
so the exit status and the total time of ``make signoff`` were not seen. The clock table and the logs
of that run were lost with the machine.

=============================== ======================= ======================= ======================
class                           R7 (sign-off)           R8 (sign-off)           limit
=============================== ======================= ======================= ======================
setup, func, SS                 +4.8 ps                 +4.9 ps                 0
setup, func, TT and FF          +87.3 ps, +129.6 ps     +86.5 ps, +129.4 ps     0
output ports, SS                +111.2 ps               +111.2 ps               0
hold, both modes, FF            +5.2 ps                 +5.2 ps                 0
slew                            pass                    pass, worst 308.7 ps    320 ps at SS
port skew, link, func SS        19.4 ps                 19.4 ps                 40 ps
IR drop (VSS, VDD)              1.57%, 1.42%            1.57%, 1.42%            3%
routing                         1 violation             pass, 6 of 6            clean
power at TT                     162.5 mW                162.5 mW                none
wire length                     682,659 um              682,658 um              none
=============================== ======================= ======================= ======================

``signoff run signoff/dalesman_rxl.toml --release --out`` a folder of its own, on R8's results, ended
``SIGNOFF PASS dalesman_rxl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
26 minutes. ``--record`` with its own folder ended ``SIGNOFF PASS``, 28 passed, and wrote R8's figures
to the clone's ``runs/signoff.csv``. That file was copied out and the committed one put back before
``make signoff``'s own sign-off run reached ``record``, so that run compared against R7's figures.
R8's figures were committed afterwards (commit e33a710).

Hand-off views
==============

``make handoff`` in R8's clone (the final database and its files taken as up to date, four threads,
23 minutes) wrote every view. The written SDC timed the block as the project's does in both modes at
SS and FF: the largest difference over the worst endpoints was 0.903 ps (setup of ``clk_fabric`` at
FF in ``shift``), and every port budget agreed within 0.902 ps (``ahb_haddr[1]``), against a tolerance
of 2.5 ps. The abstract's 1,482 signal pins sat on their edges, with ``VSS`` on 45 and ``VDD`` on 32
M9 shapes.

``make handoff-faults`` started in R8's clone began to run synthesis again and was stopped. The
synthesis netlist on disk was intact, and why make judged it out of date was not found. In a scratch
clone holding copies of the four views that the faults read, both checks failed their planted faults
as expected: ``port_budgets`` was 19.935 ps off at ``br_valid`` and ``pin_edges`` failed on
``br_valid`` at the west edge.

Project checks
==============

The clock report, layout report, measurement faults, scan shift and reset simulations, netlist faults
and context-port check ran in ``make signoff``. All passed except the clock report's layer item, which
stays pending. The SRAM clock table and its planted faults had not finished when the machine was shut
down. A second table, made from the release run's folder in a scratch clone, gave the port latencies
of the integration notes and was lost with the machine as well.

=============================== ======================= ======================= ======================
check                           R7                      R8                      limit
=============================== ======================= ======================= ======================
insertion at SS, FF             345.2 ps, 247.9 ps      343.8 ps, 246.7 ps      350 ps at SS
skew at SS                      74.9 ps                 74.9 ps                 80 ps
input, trunk at SS              49.8 ps, 70.8 ps        49.7 ps, 69.5 ps        budget 50, 70 ps
distribution at SS, mean/latest 166.2 ps, 184.1 ps      166.2 ps, 184.0 ps      budget 140 ps
leaf at SS, mean/latest         34.1 ps, 47.1 ps        34.1 ps, 47.1 ps        budget 40 ps
port registers beyond 30 ps     0 of 1,519              0 of 1,519              0
tree nets with M1 to M4 wire    7 of 84, 74.48 um       7 of 84, 42.93 um       none beyond 5 um
SRAM lead at SS                 25.8 to 77.0 ps         25.8 to 77.0 ps         30 to 70 ps (aim)
hold buffers                    3.12% (4,199)           3.12% (4,199)           10% of cell area
SLVT share                      8.3% cells, 8.8% area   8.3% cells, 8.8% area   25% of cells
utilisation                     58.9%                   58.9%                   none
=============================== ======================= ======================= ======================

The farthest M1 to M4 piece moved from 74.48 to 42.93 um when the repair routed the trunk again on its
guides. 1,484 pins sat on their edges (1,482 signal pins and the two supply pins).

Pictures: ``runs/routed_r8.png`` and ``runs/routed_r8_small.png`` (final database, cells and macros)
and ``runs/clock_tree_r8.png`` (link tree above its leaf drivers).
