=======================================================
Run R11: VIA56 strap stacks and 40 um tree clusters
=======================================================

Run R11 is ``make signoff`` from a clean clone of commit 15e84fe at eight threads, with an empty HOME
and only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, on the
machine that ran R9. It is the first whole run with the kit's VIA56 in the strap stacks (commit a354d85)
and with the tree builder's clusters within 40 um (commit 15e84fe; Runs, Run R10).

Timeline (all times of 2026-12-26):

- 19:31 start. Synthesis to the shift repair took 24 minutes, global routing and its repair 29,
  detailed routing 40 (0 violations after 16 passes, against 43 passes and 2 h 22 min in R9), the
  repair after routing 24 (one round, with a route of 13.5 minutes), the finish and the GDS 4.
- 21:14, while the repair stage ran (it had read ``flow/eco.tcl`` of 15e84fe at 21:06), the clone
  was fast-forwarded to commit b72fe39. The stage kept one round and needed no second, so no stage
  read a flow script of b72fe39. The project's checks, the sign-off run and the SRAM clock table
  after the GDS ran b72fe39's scripts, which add the clock table's check.
- 21:34 GDS, 2 h 2 min after the start.
- 21:34 to 21:52 ``make handoff -o build/flow/final.odb`` in the same clone (below).
- 21:57 ``make handoff-faults -o build/flow/final.odb`` in the same clone ran synthesis and the stages
  to the shift repair again at four threads, until its 30-minute time-out stopped it. The databases
  ``3_1`` to ``4_2`` in R11's build folder are therefore that rerun's, not R11's. ``final.odb``,
  ``5_1`` to ``5_3`` and the GDS are R11's. Figures below from stages before global routing come
  from this record's earlier reading (the clock-tree stage) or are not given.
- 22:39 the sign-off run ended (below), then the SRAM clock table, its check and their faults.

Clock tree
==========

At the clock-tree stage R11 repeated the 40 um trial on R10's placement exactly: link arrival 301.7 to
358.1 ps at SS on the placement estimate, mean 334.9 ps, every SRAM lead within 37.5 to 61.9 ps and no
delay buffer. On the extraction (the project's clock report on ``final.odb``):

=============================== ======================= ======================= ======================
figure                          R8                      R11                     limit
=============================== ======================= ======================= ======================
link insertion, SS              343.8 ps                332.5 ps                350 ps (aim 300)
link skew, SS                   74.9 ps                 61.4 ps                 80 ps (aim 60)
segments at SS                                          input 49.9, trunk 63.3,
                                                        distribution 155.2 mean
                                                        / 176.3 latest, leaf
                                                        33.9 / 46.5 ps
port registers beyond 30 ps     0 of 1,519              0 of 1,519 (worst +21.5)  0
tree nets with M1 to M4 beyond  7 of 84, 42.9 um        3 of 80, 21.5 um        0 (pending)
5 um of a pin
SRAM leads, SS                  25.8 to 77.0 ps         28.8 to 59.6 ps         30 to 70 ps (missed)
=============================== ======================= ======================= ======================

Routing and the repair after routing
====================================

Global routing's repair ended at +9.6 ps at SS on the routed estimate, and the extraction of the
detailed route read +8.3 ps: an error of 1.3 ps, against 47 ps in R9. From
``build/flow/reports/5_3_eco.rpt``:

::

   round 1, on 5_2_detail_route.odb and 5_3_eco_routed.spef
   routed, extracted, test free  slow setup     8.3 ps, hold    -1.6 ps  fast setup   145.8 ps, hold   -11.5 ps
                           slew violations 0, capacitance violations 0
   repaired, before the route  slow setup     8.3 ps, hold    25.4 ps  fast setup   145.8 ps, hold     7.1 ps
   cells added: 10
   nets routed again: 20
   detailed route: 13.5 min
   routing violations: 0
   rerouted, extracted, test free  slow setup     8.3 ps, hold    25.6 ps  fast setup   145.8 ps, hold     6.4 ps
   repair kept: worst negative slacks sum to 0.0 ps after it, -13.1 ps before

Sign-off
========

``make signoff``'s own sign-off run ended ``SIGNOFF FAIL dalesman_rxl (not signed off): 27 passed;
failed: record``. Its one failure is the record check: the routed wire, 646,791 um, is 5.3% below the
682,658 um of R8 in ``runs/signoff.csv``, where the check allows 2%. The VIA56 stacks and the smaller
tree moved it. Every check of the design passed:

=============================== ======================= ======================= ======================
class                           R8 (sign-off)           R11 (sign-off)          limit
=============================== ======================= ======================= ======================
setup, func, SS                 +4.9 ps                 +8.2 ps                 0
setup, func, TT and FF          +86.5 ps, +129.4 ps     +99.2 ps, +145.8 ps     0
output ports, SS                +111.2 ps               +109.3 ps               0
hold, func FF / shift FF        +5.2 ps                 +7.2 ps / +6.3 ps       0
slew                            pass, worst 308.7 ps    pass, worst 286.4 ps    320 ps
port skew, link, func SS        19.4 ps                 19.1 ps                 40 ps
IR drop (VSS, VDD)              1.57%, 1.42%            1.57%, 1.42%            3%
routing                         pass, 6 of 6            pass, 6 of 6            clean
drc, lvs                        pass                    pass                    clean
power at TT                     162.5 mW                161.6 mW                none
routed wire                     682,658 um              646,791 um              record within 2%
=============================== ======================= ======================= ======================

A sign-off run with ``--record`` on R11's results, with its own output folder, renewed
``runs/signoff.csv`` with R11's figures (commit in Runs).

The project's checks: every one passed except the clock report's layer item, which is pending (3 of
80 nets, farthest 21.5 um). The SRAM clock table's check compared the table's figures with the sign-off
run's timing and passed: 56 input slacks within 0.05 ps of the sign-off's, 21 of 28 read-data slacks
equal to the sign-off's worst path from the SRAM and none above it.

Hand-off views
==============

``make handoff -o build/flow/final.odb`` built every view from R11's final database in 18 minutes at
three threads, with exit status 0. The written SDC timed the block as the project's does within
1.627 ps (tolerance 2.5 ps, at ``ahb_haddr`` setup at FF), and the abstract's 1,482 signal pins sat on
their edges, with VSS (45 shapes) and VDD (32) on M9. ``make handoff-faults`` in the same clone did not
reach its faults: it began synthesis again (above). The fast-forward had changed a comment in
``flow/settings.tcl``, whose content stamp then put every stage from the floorplan on out of date,
but nothing that synthesis depends on had changed, so the cause of the synthesis rerun is not found.
R8's clone showed the same.
