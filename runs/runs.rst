====
Runs
====

Every run that reached placement, at SS with 5% OCV and the specification's uncertainties. P1 to
P3 stop at detailed placement with ideal clocks; R1 is routed and its slack is the sign-off run's, on
extracted parasitics. Cells are the synthesised netlist's (macros and clock gates included); area is
the cell and macro area. Overflow is that of global placement for P1 to P3 and of global routing for
R1 to R3, whose hold figures are the shift mode's (R1 and R3 at FF, R2 at SS). R3E is the repair
after routing (``make eco``) on R3's routed database, with its figures from the stage's own
extraction, not from a sign-off run; R3E2 is the same with the stage of commit 3536643, which the
chain to the GDS holds from run R5 on, whose figures are the sign-off run's after that stage. R6
was stopped in detailed routing. R5E is the repair after routing on R5's routed database with the
new nets' wires estimated (the stage of commit 33ddb34 with that one change, never committed),
rejected by the stage's own rule; E2 is a second round of the stage on R5's repaired database, also
rejected. E3 is the stage with the split by location (commit 9794caa) on R5's routed database, and
E4 the same with a setup margin of 15 ps in place of 5 (never committed); both were kept by the
stage's rule, and their figures are the stage's own extraction. E5 and E6 are the stage's second
round on E3's result, E5 rejected by the stage's rule (E3's -1.4 ps goes on) and E6 kept. R7's clone
was made of commit 7ae90a6 and fast-forwarded to ce0bf68 while it ran, each time before ``make``
reached the files that changed; its figures are the sign-off run's. Records: trial synthesis, trial
placement, runs R1, R2, R3, R5 (with R6, R5E, E2 to E6), R7 and R8. R8 is a clean clone of commit
52433ba, with its figures from the sign-off run. E7 is the repair after routing of
commit 52433ba on R7's routed database, with its figures from the stage's own extraction and the
routing column from the sign-off's routing check. The routing column counts the detailed router's
violations, and for R7, E7 and R8 those of the sign-off's routing check. R9 is a clean clone of commit e33a710 on a new machine,
unfinished at landing, with the figures of the repair's kept first round. T9 is a trial of commit e33a710 with VIA56 stacks in the power grid, at six threads, with
the figures of the repair stage's own extraction. R10 was stopped in global routing. E9 and E10 are
the repair stage alone on R9's routed database, E9 with the resizer held to the violating nets only
(never committed alone) and E10 with the stage of commit b72fe39, with the figures of the stage's own
extraction. R11 is a clean clone of commit 15e84fe, fast-forwarded to b72fe39 after its repair stage
had read its script; its figures are the sign-off run's. R12 is a clean clone of commit b72fe39,
fast-forwarded to 1f33067 during its repair stage; the files that differ between the two were read
only after that, so it ran 1f33067's content (Run R12 below). B1 is a clean clone of commit 4aabff7
(release 1.0) built on another machine of the project's kind, whose files the project received;
its figures are its sign-off run's (runs/rebuild_b1/README.rst). R13 and R14 are clean clones of
commit 191ceb7 at eight and six threads, with the same layout, and their figures are the flow's
final report on the extraction; E11 is round 2 of the repair stage of commit aaf1938 alone on R13's
rejected round, with the figures of the stage's own extraction. R15 is a clean clone of commit
aaf1938 whose figures are its sign-off run's; its routing column counts the sign-off's open nets.
E13, E14 and E15 are the repair stage of the commits named on R15's routed database (E14 its round
2 alone), with the figures of the stage's own extraction. R16 was stopped before its repair after
routing. R17 is a clean clone of commit 6b8b12b with the figures of its sign-off run.

====== ======== ========= ========== ========== ========== ========== =========== ========= ===========
run    commit   stage     WNS link   TNS link   WNS fabric hold       overflow    routing   area um2
                          ps         ps         ps         ps         (global)    errors    (cells)
====== ======== ========= ========== ========== ========== ========== =========== ========= ===========
P1     e201a32  detailed  -594.4     -554,388   161.5      39.6       not kept    not run   not kept
P2     7a8fb62  detailed  -21.1      -244.8     204.0      26.7       0.0999      not run   13,113
P3     f84f3eb  detailed  1.2        0          267.2      25.0       0.0496      not run   12,836
R1     54c4f9c  routed    -170.5     -2,997     met        -69.3      0           0         13,954
R2     21e2904  routed    -30.2      -805.5     met        -47.5      0           0         13,965
R3     4eb2078  routed    -64.7      -779       met        -13.2      0           0         13,707
R3E    24a2d98  repaired  -164.1     not read   met        +5.5       n/a         0         not read
R3E2   3536643  repaired  -60.8      not read   met        +5.4       n/a         0         not read
R5     33ddb34  routed    -11.0      -49.6      met        +5.2       0           0         13,901
R6     b634df8  stopped   not routed not routed not routed not routed 0           3 router  not kept
R5E    33ddb34* repaired  -45.5      not read   met        +5.2       n/a         0         13,903
E2     408d6d6  repaired  -17.1      not read   met        +5.2       n/a         0         13,902
E3     9794caa  repaired  -1.4       -2.5       met        +5.2       n/a         0         13,898
E4     9794caa* repaired  -6.0       -6.0       met        +5.3       n/a         0         13,898
E5     4e769ba  repaired  -8.7       not read   met        +5.2       n/a         0         13,898
E6     0628797  repaired  +4.7       0          met        +5.2       n/a         0         13,898
R7     ce0bf68  routed    +4.8       0          met        +5.2       0           1         13,898
E7     52433ba  repaired  +4.8       0          met        +5.2       n/a         0         13,898
R8     52433ba  routed    +4.9       0          met        +5.2       0           0         13,898
R9     e33a710  repaired  -39.4      not read   not read   +5.8       0           0         13,965
T9     e33a710* repaired  +5.9       0          met        +5.9       1 gcell     0         13,894
R10    a354d85  stopped   not routed not routed not routed not routed not routed  not run   not kept
E9     b72fe39* repaired  -48.1      not read   met        +5.5       n/a         0         13,962
E10    b72fe39  repaired  -9.5       not read   met        +5.5       n/a         0         13,961
R11    15e84fe  routed    +8.2       0          met        +6.3       0           0         13,849
R12    1f33067* routed    +8.2       0          met        +6.3       0           0         13,849
B1     4aabff7  routed    +8.3       0          met        +5.6       0           0         13,956
R13    191ceb7  routed    +0.4       0          met        -7.9       0           0         13,965
R14    191ceb7  routed    +0.4       0          met        -7.9       0           0         13,965
E11    aaf1938  repaired  +5.3       0          met        +4.9       n/a         0         13,969
R15    aaf1938  routed    +5.3       0          met        +4.9       0           2 opens   13,969
E13    80dd3b5  repaired  +6.2       0          met        +4.8       n/a         0         13,968
E14    41b2394  repaired  +9.3       0          met        +5.2       n/a         0         13,969
R16    41b2394* stopped   not routed not routed not routed not routed not routed  not run   not kept
E15    6b8b12b  repaired  +6.7       0          met        +5.0       n/a         0         13,972
R17    6b8b12b  routed    +6.7       0          met        +5.0       0           0         13,972
====== ======== ========= ========== ========== ========== ========== =========== ========= ===========

P1 ran with four channels and the queue manager's first version (51,305 cells); P2 and P3 with three
channels (46,457 and 46,566 cells). P1's commit is the queue's first commit; the working tree then held
part of the later queue rework, so P1 does not rebuild exactly from it.

A run of ``.ci/run`` from a clean clone of commit 354322a, with an empty HOME, took 14 minutes 23
seconds and gave P3's placement figures to the last digit (clk_link +1.2 ps, clk_fabric +267.2 ps,
hold +25.0 ps, densest window 63.0%).

A run of ``.ci/run`` from a clean clone of commit 6e9019c, with an empty HOME, passed in 15 minutes 21
seconds: ``make test``, placement at four threads, the floorplan checker and its faults, the early
sign-off run, and the scan shift and reset simulations with their faults on the placed netlist.

``make signoff`` ran whole from a clean clone of commit ab6248a (the flow of run R1), with an empty
HOME and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, at eight threads, and
exited 0 after 2 hours 7 minutes 39 seconds: synthesis 4.5 minutes, floorplan to detailed placement 4.5,
clock trees and their repair 6, global routing and repair 18, detailed routing 65 (0 violations),
fill, extraction and the GDS 3, the project's checks 9 and the whole sign-off run 17. It rebuilt run
R1's figures: the clock report gave the same insertion (425.7 ps), skew (98.1 ps) and port-register
count (551 of 1,519), the scan shift, reset simulation and every planted fault passed, and the sign-off
run ended ``SIGNOFF OPEN dalesman_rxl (not signed off): 26 passed; open: slack, clocks, electrical``,
with ``record`` passing 17 of 17 items against ``runs/signoff.csv``. The clone's tracked files were
unchanged afterwards.

A run of ``.ci/run`` from a clean clone of commit 21e2904 (the flow of run R2), with an empty HOME,
passed in 18 minutes 52 seconds, and from a clean clone of commit 6cb3959 (with the bench's new cases)
in 13 minutes 3 seconds.

Run R2 is ``make signoff`` itself, from a clean clone of commit 21e2904 at eight threads. It reached
the GDS in 1 hour 30 minutes and ended after the project's checks and the whole sign-off run in 1 hour
52 minutes, with exit status 2: the sign-off run failed ``record`` and one pending row, because
``runs/signoff.csv`` and ``signoff/pending`` still held run R1's figures. Both were brought up to
date from R2 afterwards (record: runs/routed_r2.rst).

``make signoff`` from a clean clone of commit 24e5ba6 (R2's flow, with R2's pending rows and
``runs/signoff.csv``), empty HOME, eight threads, exited 0 after 1 hour 41 minutes. It rebuilt R2's
figures (clock report 423.4 ps, 81.5 ps, 31 port registers; hold buffers 3.28%), every project check
and planted fault passed, and the sign-off run ended ``SIGNOFF OPEN dalesman_rxl (not signed off): 26
passed; open: slack, clocks, electrical``, with ``record`` passing 17 of 17. The flow of that commit
is R2's (commit 21e2904).

A repair on the extracted parasitics after detailed routing was tried twice on R2's routed database.
It added 122 cells and took the wires off the nets whose pins had changed (1,176, and 744 with every
unchanged cell locked during legalisation), but the detailed router then assigned tracks to every net
that had a route guide, not only to those, and its first pass reported about 1.28 million violations
against the wires it kept. Both tries were stopped. An incremental route needs the unchanged nets out
of the router's work, or all wires taken off and the whole block routed again; it is not in the flow.

Run R3 was built in the working folder at eight threads from the flow of commit 4eb2078 (record:
runs/routed_r3.rst): the clock tree and its repair took 11 minutes, global routing and repair 25,
detailed routing 54 (0 violations), fill, extraction and the GDS 5. Its sign-off run (SIGNOFF OPEN,
with the pending rows of commit c88eec9) wrote ``runs/signoff.csv``. The clock tree was judged
first at the tree stage on R2's placement (trial table in the record), and the runs that decided it
are listed there, not here. The repair after routing then ran on R3's routed database (R3E): it met
shift hold and routed 162 nets in 16.2 minutes with 0 violations, but took setup from -64.3 to -164.1
ps, so it stays out of the chain to the GDS.

A run of ``.ci/run`` from a clean clone of commit 24a2d98, with an empty HOME, passed in 15 minutes 14
seconds.

A run of ``.ci/run`` from a clean clone of commit 3aadf12 (run R3's records), with an empty HOME,
passed in 13 minutes 30 seconds.

A trial of the next fix for run R3's setup miss held the gates between ``br_ready`` and the D inputs of
``br_valid`` and ``br_channel`` beside the ``br_ready`` pin during global placement (9 gates, against 2
in R3), from R3's power grid database through global routing and its repair, at eight threads in a
folder of its own. Judged on the estimates, it took setup after the tree's repair from -55.2 to +3.1
ps, after the setup repair at global routing from -18.1 to +28.1 ps (6 endpoints left under the 35 ps
margin, against 38 in R3), and at the end of that stage, after hold repair and legalisation, from
-17.7 to +9.3 ps. It was stopped there, not routed. The change is in the flow of commit 8e5afe8,
and run R5 was the first to route it.

A run of ``.ci/run`` from a clean clone of commit 38c2028 (with the ``br_ready`` placement change), with
an empty HOME, passed in 15 minutes 59 seconds; its placement's densest 20 um window was 63.4%.

A ``make signoff`` from a clean clone of commit 3e2d753 (run R4, with the ``br_ready`` placement
change) at eight threads was stopped during global routing, 25 minutes in, once the repair after
routing had been changed to go into the chain: run R5 rebuilds the same stages from the same inputs
and adds that repair. At the tree stage it gave the link registers 322.3 to 368.0 ps at SS on the
estimate (mean 347.6 ps), against R3's 318.0 to 365.7 ps.

Two trials of the tree builder's sink clusters were run at the tree stage on R3's placement, to see
whether a level of the distribution could be saved (R3's latest leaf driver sits below the root and
four BUFx24 levels of about 37 ps each). With clusters of up to 40 sinks within 60 um, the mean
arrival of the link registers at SS on the estimate was 344.0 ps; with 30 within 80 um, 337.9 ps,
but 31 port registers arrived more than 25 ps after the mean. R3's setting (20 within 60 um) gave
344.7 ps. Neither was taken; both stopped before the scan chains were ordered.

The repair after routing was changed (commit 3536643) and tried on R3's routed database before it
joined the chain (R3E2, six threads): it repaired slew and capacitance only where the extraction
showed a violation (none on R3), so it added 4 hold buffers, resized 12 cells and swapped pins on 3. The incremental
global route of the changed nets first stopped with GRT-0116 (congestion), and passed once the stage
allowed the detailed router to resolve it. The route of 143 nets took 18.9 minutes with 0 violations
and 0 antenna nets. On its own extraction, setup at SS went from -64.3 to -60.8 ps (-49.2 ps on the
kept wires before the route) and hold at FF with the test inputs free from -13.3 to +5.4 ps; the
worst negative slacks summed -80.6 ps before and -60.8 ps after, so the stage's rule would have kept
it.

The trunk's rule was tried on R3's routed database. R3's trunk kept minimum width at double spacing on
M6, and the clock report's new layer item found its horizontal run at y = 34.7 um dropping to M4 under
15 supply-strap columns (pieces of 0.4 to 2.6 um, up to 79 um from a pin). With M6 at minimum spacing,
the trunk's wire was taken off and routed again alone (incremental global route, the repair stage's
access-point rule, detailed route at six threads: 0 violations). On the new extraction the trunk stayed
on M6 and M5 to M7, and the root buffer's output arrived at 115.4 ps at SS against 129.2 ps: 13.8 ps
of the 79.6 ps trunk. Six other nets of the distribution still drop to M4 for pieces of 0.1 to 0.5
um, 9 to 17 um from their pins. The change is in the flow of commit f79f8f8, built as run R6.

A run of ``.ci/run`` from a clean clone of commit 33ddb34 (the repair after routing in the chain),
with an empty HOME, passed in 16 minutes 14 seconds.

Runs R5 and R6 were started on one machine from clean clones, R5 of commit 33ddb34 at eight threads
and R6 of commit b634df8 (the trunk's M6 at minimum spacing) at six; earlier starts of both on
another machine were lost with it. R5 ran whole: ``make signoff`` ended ``SIGNOFF FAIL`` on setup
(-11.0 ps at SS, 17 endpoints), slew (15 pins) and ``record`` (R3's figures), with the link clock's
insertion at 345.0 ps at SS (limit 350), skew 74.8 ps and no port register beyond 30 ps; both the
setup and the slew misses come from one net made by the repair after routing, which timed its new
nets without wires (record: runs/routed_r5.rst). R6 reached the same setup at global routing (+5.3
ps) but its detailed routing was stopped after three hours with 3 violations left, so the trunk's
rule is out of the flow again.

A run of ``.ci/run`` from a clean clone of commit f90dabe, with an empty HOME, passed in 25 minutes
47 seconds, sharing the machine with a trial of the repair stage, R5's record run and its hand-off
views.

Trials E3 and E4 ran the repair after routing on copies of R5's routed database and its extraction, at
seven threads. The stage of commit 9794caa first splits each net over its slew or capacitance limit on
the extraction by location: the loads beyond half the driver's farthest reach go to a new BUFx6f
placed at the nearest of them. On R5 that was one net, the output arbiter's select net (28 loads over
86 um, 10 pins at 329 to 353 ps): 12 loads moved to a buffer at (175.4, 50.9) um. The resizer then
saw no violation and added no buffer of its own. E3 (setup margin 5 ps) resized cells to +5.3 ps on
the kept wires and routed 104 nets again in 24.1 minutes with no violation; on its extraction setup at
SS was -1.4 ps (4 endpoints, TNS -2.5 ps, all from br_ready into the staging slots' reserved and
pop registers), hold at FF +5.2 ps with the test inputs free, and no slew or capacitance violation.
R5's own repair had left -11.0 ps and 16 slew pins. The remaining miss is the route error of the
resized cells' nets: the NAND2x2 behind the br_ready buffers took 77.2 ps with the new wires. E4
(margin 15 ps) resized to +15.1 ps, routed 194 nets again, and came out at -6.0 ps on the same path
(83.2 ps through that NAND2x2): more nets routed again gave a larger error, so the margin stays at 5
ps and the stage gained a second round on the first round's own extraction (commit 4e769ba).

Trials E5 and E6 ran the second round on E3's kept database and its extraction (seven threads). E5
(commit 4e769ba) reproduced E3's figures on loading (-1.4 ps), resized four cells' nets to +5.1 ps,
routed 11 nets again in 21.3 minutes, and came out at -8.7 ps: the net of 30 fF from the br_ready
buffers to the staging slots' NAND2x2 was among the nets routed again, and that stage took 83.9 ps
against 77.2 ps on its old wire. The stage's rule rejected it. E6 (commit 0628797) held the masters
and pins of the 27,755 cells that have a pin on a net whose pins span more than 30 um, so that such
nets keep their wires; the resizer still reached +4.3 ps through 13 nets between short-net cells,
and on the new extraction setup at SS was +4.7 ps (error +0.4 ps against the kept wires), hold at FF
+5.2 ps with the test inputs free, no slew or capacitance violation. Run R7 carries this stage.

Run R7 is ``make signoff`` at eight threads from a clone of commit 7ae90a6 that was fast-forwarded to
ce0bf68 while it ran (record: runs/routed_r7.rst). It rebuilt R5 up to the repair after routing, whose
two rounds equal trials E3 and E6. The sign-off run ended ``SIGNOFF FAIL`` on one routing violation
(M5 spacing between a net that the repair routed again and the link trunk's wide M5 wire), with 28
groups passing: setup +4.8 ps at SS, hold +5.2 ps at FF, no slew pin, ``record`` within 2% of R5's
figures.

A run of ``.ci/run`` from a clean clone of commit 55c0ae5 (the repair after routing in two rounds),
with an empty HOME, passed in 36 minutes 10 seconds, sharing the machine with R7's record run and
hand-off views.

Trial E7 looked for the cause of R7's routing violation on R7's own databases, and judged the fix on
copies of R7's routed database and its extraction at six threads, beside run R8. With the trunk held
as a special net made of its own shapes, ``drt::check_drc`` on R7's repaired database reported the M5
spacing violation between ``_35474_`` and ``net13623`` that the sign-off had found. Without the hold it
reported nothing there. The detailed router reads the wire of a net that it keeps at the layer's
default width (0.024 um on M5) and skips the rule's 0.12 um, so it spaced the new wire against a
narrow trunk. Holding the trunk so during the repair's route stopped the router with DRT-0053 in its
first pass, with the rule on (commit 9dbe73a), with the rule off (commit 97af7b2), and with the
trunk's wire detached as well (a script outside the flow). Commit 52433ba instead routes the trunk
again on its own guides in each round, so that the router draws it with the rule's widths and spaces
its neighbours against them. Both rounds routed clean, in 37.8 and 27.8 minutes, with no antenna net.
Setup at SS was -1.2 ps after the first round and +4.8 ps after the second, hold +5.2 ps at FF with
the test inputs free, and no slew or capacitance violation, against -1.4, +4.7 and +5.2 ps in R7. The
mean late arrival of the link port registers at SS went from 320.7 to 319.5 ps with the trunk routed
again. The finish stage and then ``signoff run --only routing`` on E7's final database passed all 6
items in 563 s.

A run of ``.ci/run`` from a clean clone of commit dc124ad (trial E7's records, the flow of 52433ba),
with an empty HOME, passed in 25 minutes 2 seconds, beside run R8.

Run R8 is ``make signoff`` at eight threads from a clean clone of commit 52433ba (record: Run R8).
It rebuilt R7 up to the repair after routing, and its two rounds equal trial E7.
``signoff run signoff/dalesman_rxl.toml --release`` on its results ended ``SIGNOFF PASS`` with 29
groups passing: setup +4.9 ps at SS, hold +5.2 ps at FF, no slew pin, routing clean.
``make signoff``'s own sign-off run also passed, but the machine was shut down while the SRAM clock
table's planted faults ran, so its exit status was not seen, and the clock table and the logs were lost.
Run R9 is ``make signoff`` at eight threads from a clean clone of commit e33a710 (the flow of
52433ba) with an empty HOME, on a new machine with OpenROAD 26Q2 and Yosys 0.69. Its reports equal R5
to R8's through detailed placement (densest window 63.5% at (47.2, 2.2) um) and differ from the clock
tree stage on (64.4% after the tree against 65.2%), so R9 is a different layout. Global routing read
-76.8 ps at SS before its repair and +22.9 ps after it. Detailed routing took 2 hours 22 minutes at
eight threads and reached 0 violations in its 43rd pass, where R8's took 75 minutes on the old
machine. On the extraction, setup at SS was -24.1 ps with 16 slew pins. The first round of the repair
after routing split two nets and resized to +6.0 ps on the kept wires, but its route of 179 nets took
44.8 minutes through 11 stubborn-tile passes, and the extraction read -39.4 ps with 61 slew pins. The
round was kept by the stage's rule, because the sum of the worst slacks improved (hold with the test
inputs free went from -10.9 to +5.8 ps at FF).The second round held the cells of
28,279 nets spanning more than 30 um, split four more nets, and repaired to only -37.3 ps before its
route of 304 nets. That route was clean, but its extraction read -42.9 ps with 2 slew pins, so the
stage's rule rejected the round and the first round's -39.4 ps and 61 slew pins went on to the GDS.
The run was still in the finish and the project's checks when this version was landed, so R9 has no
sign-off result and no exit status. Its sign-off could not have passed setup or slew, and R8 stays
the release run. Trial T9 below points at the route's
difficulty: with VIA56 stacks, R9's own global route reached 0 violations in 19 passes.

Trial T9 is the third attempt at the link tree's layers, on a clone of commit e33a710 at six threads
with one change to the power grid. The M6 pad of each strap stack, read from the database, is 0.282 x
0.054 um, not 0.032 um high as design review row C4 assumed: pdngen's generated M5 to M6 via encloses
its one cut on all four sides. A shape that high needs 0.072 um to any wire, so only 15% of the M6
tracks (250 of 1,688) clear a strap column. The trial replaced those 12,478 vias with the kit's VIA56
and removed the pads, which leaves 0.032 um shapes and clears 53% of the tracks (30% at the trunk's
double spacing, at least one track in every gap). ``check_power_grid`` found both nets connected, and
``signoff run --only ir`` read VSS 1.568% and VDD 1.417%, as in R8. The change is in the flow as the
setting ``pdn_stack_via56``. In the next session T9's final database was streamed as the flow
streams its own, and ``signoff run --only drc`` on it passed 3 of 3 items in 317 s (the deck ran on
56 of the die's 276 windows; 49,505 markers in 20 rules that stock blocks break too are not judged,
by the command's own note). The setting is on from commit a354d85, and run R10 is the first whole run
with it.

========================================= ====================== ======================
figure                                    T9 (VIA56 stacks)      R8
========================================= ====================== ======================
global route, repaired, SS setup / hold   +21.3 / +31.9 ps       R9: +22.9 / +33.3 ps
global route overflow                     1 gcell beside root    0
detailed route                            0 after 9 passes       R9: 0 after 43 passes
repair after routing, SS setup, FF hold   +5.9 ps, +5.9 ps       +4.8 ps, +5.2 ps
insertion at SS, skew                     350.7 ps, 51.5 ps      343.8 ps, 74.9 ps
trunk at SS                               67.3 ps                69.5 ps
tree nets with M1 to M4 beyond 5 um       5 of 88, 47.81 um      7 of 84, 42.93 um
========================================= ====================== ======================

The trunk itself kept M5 to M7 in T9, but only because the router ran its long M6 leg at y = 2.0 um,
below the first rail, where it passes no pad. Five other tree nets dropped to M4 for 12 pieces of 0.03
to 0.58 um at strap columns, 0.064 to 0.08 um from a pad centre (end-of-line keep-out at the pad ends
is the likely cause, not confirmed). Its placement differed from R9's from global placement on, and
the link insertion of 350.7 ps misses the limit by 0.7 ps. On R9's own global route with only the pad
change, detailed routing reached 0 violations in 19 passes (78 minutes at six threads) where R9 needed
43, but the trunk still ran on M4 for 9.65, 1.45 and 13.53 um at y = 34.4 um, x = 84 to 112.6 um,
where east-west wiring funnels past the west end of the south macro row and the global route had
already given the trunk M4 guides. That route was read by a script outside the repository with the
clock report's rule, not by the clock report. So the pads are one cause of the dips, and not the only
one: the layer item fails after three attempts (R3, R6 and T9).

Run R10 and the tree builder's cluster diameter
===============================================

Run R10 was ``make signoff`` at eight threads from a clean clone of commit a354d85, the first whole
run with VIA56 stacks, with an empty HOME. It was stopped in global routing, because its clock-tree
stage already read a latest link arrival of 369.1 ps at SS on the placement estimate. On R8, R9 and T9
the extracted insertion came out 14.6 to 17.3 ps below that stage's figure (R9: 355.8 to 341.2 ps, T9:
368.0 to 350.7 ps), so R10 would have ended about 2 ps over the limit of 350 ps.

A script outside the repository traced the clock path of R10's latest register at that stage. It is a
configuration register in the north-west corner, ``u_register_link.cfg_bridge_credits[19]``, five tree
buffers below the root, and the buffer of its cluster took 52 ps to its farthest leaf driver, 26 um
away (figures at SS on the placement estimate):

::

   clkbuf_0_clk_link      (112.0, 55.6)   97.8 ps at its input
   clkbuf_1_0_0_clk_link  ( 77.1, 55.6)  145.0
   clkbuf_2_1_0_clk_link  ( 73.9, 73.7)  190.0
   clkbuf_3_2__f_clk_link ( 56.3, 80.5)  228.7
   clkbuf_leaf_11_clk_link( 34.9, 99.6)  276.5   21 leaf drivers
   u_config_gate.u_icg_clone3 (13.9, 104.5) 328.7
   cfg_bridge_credits[19]/CLK  (6.5, 99.4)  369.1

The clock-tree stage alone was then run on copies of R10's placed database, at three threads, with the
tree builder's cluster diameter changed (the same stage at three threads with 60 um gave R10's figures
exactly):

=================== ======================= ========= ================================
cluster diameter    link arrival at SS      mean      SRAM leads, delay buffers added
=================== ======================= ========= ================================
60 um (R10)         288.6 to 369.1 ps       343.2 ps  3 delay buffers
40 um               301.7 to 358.1 ps       334.9 ps  37.5 to 61.9 ps, none
30 um               320.7 to 367.4 ps       346.0 ps  10 delay buffers, one tree level more
=================== ======================= ========= ================================

40 um is in the flow from commit 15e84fe, and run R11 (a clean clone of that commit, eight threads,
empty HOME) repeated the 40 um figures at its clock-tree stage.

Trials E9 and E10: the repair after routing on run R9's routed database
=======================================================================

Both trials ran the repair stage alone, at four threads, on copies of R9's ``5_2_detail_route.odb``
and its extraction, which read -24.1 ps at SS with 16 slew pins. Scripts outside the repository read
R9's kept first round and the trials' results.

- R9's own first round reached +6.0 ps before its route and -39.4 ps with 61 slew pins after it. Two
  causes were read from its database. The resizer, run for the two nets that the split had left over
  their slew limit, also buffered nets that met every limit: it put a BUFx6f (LVT) in front of the 21
  test enables of a staging slot's gate clones, whose 62.5 fF of wire a BUFx16f had driven, and timed
  the new net without wire, so the route gave it 635 ps of slew. And sizing made ``rebuffer18138`` on
  the output arbiter's select fan-out a BUFx12f. Its 60 um input net was routed again through the
  crowded band west of the south macro row and came back at 33.3 fF against 19.7 fF, which put 47 ps
  more on the path through it.
- E9 held every net but those still over a limit while the resizer ran (16 cells added against 35, 91
  nets routed again against 128). Slew pins went to 0, but setup read -48.1 ps after the route,
  through the same select net, and the stage's rule rejected the round.
- E10 also held the cells of nets spanning more than 30 um in the first round, as the second round
  already did. The round read -9.5 ps before its route and -9.5 ps after it, with no slew pin, and
  was kept. Its second round found nothing more to size (-9.5 ps).

Both changes, with a rule that a round adding slew or capacitance violations is not kept, are in the
flow from commit b72fe39. R9's remaining -9.5 ps lies on the select net itself: at global routing
the path through it read +44.9 ps, and on the extraction -23.8 ps, 58.8 ps of it in the wire from
the BUFx12f driving 41 loads (``place9146``) to its farthest load. The estimate's error on that one
net is the open cause; it cannot be repaired after routing without moving a long net's wire.

Run R12: the release run
========================

Run R12 is ``make signoff`` at eight threads from a clean clone of commit b72fe39, with an empty HOME
and only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment. It
started at 21:15 and shared the machine with R11's checks, its hand-off build, a sign-off run with
``--record`` and a CI run. At 23:05, during its repair after routing, its clone was fast-forwarded to
commit 1f33067. The files that differ between b72fe39 and 1f33067 are documents, ``runs/`` (with
``runs/signoff.csv``, now R11's figures), ``signoff/pending`` (text only) and the clock table's run
label in ``scripts/measure.mk``. No stage before the GDS reads any of them, and the project's checks
and the sign-off read them after 23:05, so R12 ran the content of 1f33067 throughout.

It reached the GDS at 23:34 (2 h 18 min). Every stage equalled R11's: the repair after routing read
the same extraction (+8.3 ps at SS, hold -11.5 ps at FF with the test inputs free), kept one round
with the same 10 cells and 20 nets routed again, and ``final.v`` and ``final.def`` are byte for byte
R11's. The repair of commit b72fe39 holds the cells of long nets in its first round too (27,355 held),
which changed nothing here, since R11's first round had sized no cell for setup.

``make signoff``'s own sign-off run ended ``SIGNOFF PASS dalesman_rxl: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``, with ``record`` passing 17 of 17 against R11's
figures. Its figures are R11's: setup +8.2 ps at SS (+99.2 at TT, +145.8 at FF), hold +6.3 ps at FF,
slew 286.4 ps at worst, IR drop 1.57% and 1.42%, power 161.6 mW, wire 646,791 um. The project's
checks: clock report OPEN (the pending layer item, 3 of 80 nets, 21.5 um; insertion 332.5 ps, skew
61.4 ps), every other check PASS, including the SRAM clock table and its check against this sign-off's
timing (16,750 register arrivals within 0.0005 ps, 56 input slacks within 0.05 ps, 21 of 28 read-data
slacks equal to the sign-off's worst path from the SRAM and none above it).

``make handoff``, run plainly (no ``-o``) in R12's clone after ``make signoff``, rebuilt nothing of
the flow and built every view in 22 minutes at three threads, with exit status 0: the written SDC
timed the block as the project's does within 1.627 ps against 2.5 ps, and the abstract's 1,482 signal
pins sat on their edges with VSS and VDD on M9. ``make handoff-faults``, also plain and after
``make signoff`` had ended, rebuilt nothing either, and both checks failed their planted faults as
expected (exit status 0). So the rerun of synthesis seen in R8's and R11's clones did not occur in a
clone that was not fast-forwarded and had no other make running in it; its cause is still not found.

``signoff run signoff/dalesman_rxl.toml --release`` on R12's results, with its own output folder and
run beside the hand-off build, ended ``SIGNOFF PASS dalesman_rxl: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``.


Release 1.1: the layout's movement and the tree trials
======================================================

Run B1, the rebuild of release 1.0 on another machine (runs/rebuild_b1/README.rst), built another
layout than R11 and R12 and missed the link insertion limit (350.2 ps at SS). Its first stage to
differ is global placement. The cause was the order of the ``br_ready`` gates that global placement
holds beside their pin, taken from the timer's object handles, which spell memory addresses; it is
fixed in commit a72da59. On this machine, the flow rebuilt in R11's clone at four threads had given B1's
stage reports byte for byte through the repair after the tree, so neither the machine nor the thread
count had moved the layout.

D1: ``make place`` from two clean clones of commit a72da59, at eight and at four threads, with an
empty HOME each. The databases of every stage from the floorplan to detailed placement have the same
md5 in both (``2_1_floorplan.odb`` to ``3_4_detail_place.odb``, and ``scan_chains.txt``).

The tree trials run the clock-tree stage alone, with a frozen copy of the scripts, on three placed
databases: R11's (equal to R12's), the one that the flow rebuilt in R11's clone at four threads (equal
to B1's through the repair after the tree) and D1's. Figures are the link registers' slow arrivals in
ps at the end of the stage, on the placement estimate.

====== ====================================================== ============= ============= =============
trial  tree                                                   R11           B1            D1
====== ====================================================== ============= ============= =============
R11    tree builder, 40 um clusters (release 1.0; R11 and B1) 301.7-358.1   319.7-366.8   not run
T10    own distribution, box buffers at their leaf drivers'   342.3-396.2   328.0-402.9   not run
       centre, trunk a signal net, SRAMs on the tree's nets
T11    box buffers at box middles, trunk a clock net,         301.6-345.1   330.5-405.4   409.2-449.6
       balancing on the latest registers, SRAMs on the
       tree's nets, the trunk and the root's net included
T12    level-1 buffers beside the root, boxes split above 10  271.1-327.6   279.2-324.3   275.5-327.2
       clusters, SRAMs on their own branch (commit 191ceb7)
====== ====================================================== ============= ============= =============

T10's and T11's latest registers were late for reasons found in their paths. The trunk, made by the input
buffer's insertion after the tree, was a signal net, so the estimate took the signal wires'
resistance and reached the root 28 ps later than the tree builder's trunk on the same placement.
In T11 on B1's and D1's placements every register moved later while the SRAMs were hung: the
latest register stood at 337.3 and 339.9 ps when the balancing ended, and the mean came out at 366.0
and 434.8 ps after the SRAM buffers were placed (R11's placement: 325.2 ps, no move). The SRAM
buffers could then hang from the trunk and the root's net, which carry every register; which net
each took was not read, since those databases were not kept. The next trials took the trunk and
the root's net out of the SRAMs' choice, and T12 hangs them from a branch of their own.

With the trunk as a clock net, the own distribution's latest register was 340 to 342 ps as
built, and the per-stage arrivals on D1's placement were: input buffer 51 ps, root input 96, root
output 142, level-1 outputs 203, level-2 outputs 240 to 250, cluster outputs 275 to 298, registers
301 to 342 ps. The root, driving four long wires, took 45 ps, and the latest registers sat under the
two boxes with 16 and 19 clusters. Level-1 buffers beside the root (so that each drives its own long
wire) gave 331.0 ps as built against 339.8; level 2 beside level 1 instead gave 343.4, and both
351.4. Splitting the boxes above 10 clusters gave 2 to 3 ps. Hung from the register tree's nets, the
SRAM buffers added 7 to 11 ps to the latest register. On a branch of their own with a buffer for each
macro row, the north row's SRAMs were clocked up to 29 ps after their input registers; with every
SRAM buffer on the branch buffer beside the root, the leads came out at 33.4 to 70.5 ps at the stage.

S1: the stage of commit 191ceb7 with ``FLOW_CLOCK_INSERTION_STOP=250`` on D1's placement, at one
thread, stopped with ``the link clock's latest register, 310.6 ps with the offset to the extraction,
passes the tree stage's bound of 250.0 ps (database kept as 4_1_cts_stopped.odb)``. With the bound of
320 ps the same stage goes on (T12, and runs R13 and R14 below).

A run of ``.ci/run`` from a clean clone of commit f48356f, with an empty HOME, passed in 21 minutes
16 seconds, beside the first stages of runs A and B.

Runs R13 and R14, trial E11 and run R15
=======================================

R13 and R14 are ``make signoff`` from clean clones of commit 191ceb7, at eight and at six threads,
in two folders, with an empty HOME each, started together at 09:10 UTC. They built the same layout:
the same databases through the repair after the tree, the same DEF after detailed routing, and
``final.v`` and ``final.def`` byte for byte (runs/routed_r13.rst). R13's link insertion on the
extraction is 308.2 ps at SS, 19.0 ps under the tree stage's estimate, with skew 67.0 ps.

Their repair after routing rejected its only round: the round met hold at FF (-7.9 to +3.6 ps) and
improved setup at SS (+0.4 to +3.3 ps), but its route left two slew pins against none, so the
routed database went on with hold at -7.9 ps at FF. Commit aaf1938 hands such a round to the next
round, and judges every round against the best database so far.

E11: round 2 of commit aaf1938's stage, run alone on R13's rejected first round (its database and
extraction as the round's source), with R13's routed database as the best so far (-7.9 ps, no slew
pin), at four threads. It split the net ``_13583_`` (two of its three loads to a new BUFx6f at
(125.1, 48.5) um), which cleared both slew pins, added 10 cells, routed 24 nets again (30.6
minutes, 0 violations) and read, on its own extraction, setup +5.3 ps at SS, hold +4.9 ps at FF and
no slew or capacitance violation. The stage kept it. A whole run of aaf1938 takes the same first
round and then this second one, since every stage before it is unchanged.

R15 is ``make signoff`` from a clean clone of commit aaf1938 at eight threads, started at 11:54 UTC.

A run of ``.ci/run`` from a clean clone of commit 80271cb, with an empty HOME, passed in 25 minutes
37 seconds, beside run R15; the commits after it change documents and run records only.

E12: the repair stage of commit aaf1938 with ``eco_setup_margin`` 12 ps in place of 5 (never
committed), run whole on R13's routed database at four threads, to see whether the repair can reach
the +8.2 ps that release 1.1 asks. Round 1 read +9.3 ps at SS before its route and +4.7 ps after it
(hold +4.8 ps at FF), with the same two slew pins as R13's round, and was handed to round 2, as
commit aaf1938 does. Round 2 split ``_13583_`` again, added 3 cells and read +12.1 ps at SS before
its route (hold +5.1 ps at FF); its route of 39 nets was still running when this was written, so
its extracted figures are not known.

Run R15: two leaf nets left without wire
========================================

R15 (``make signoff`` at eight threads from a clean clone of commit aaf1938, started at 11:54 UTC)
ran on after the last session's landing through the GDS and into the project's checks, and was
stopped at 15:02. ``make signoff`` was then run again in the same clone at 15:21 (every stage up to
date by its content stamps, so only the checks ran), and ``signoff run --record`` beside it in an
output folder of its own. Up to detailed routing it built R13's databases. Its repair after routing
took R13's first round (setup +0.4 to +3.3 ps at SS, hold -7.9 to +3.6 ps at FF, 2 slew pins),
handed it to round 2, which equalled E11 (setup +5.3 ps, hold +4.9 ps, no slew pin), and kept it.

Sign-off: ``SIGNOFF FAIL dalesman_rxl (not signed off): 25 passed; failed: routing, lvs,
parasitics``. All three name the same two nets, ``eco_port_clkbuf_1_net`` and
``eco_port_clkbuf_2_net``: each is open (``s0_data[516]`` does not reach ``s0_data[349]``,
``s0_data[518]`` does not reach ``s0_data[397]``), and neither has parasitics. Setup +5.27 ps at
SS and hold +4.93 ps at FF passed, on an extraction that lacks those two nets' wires. The project's
clock report gave insertion 309.7 ps at SS, skew 68.3 ps, 0 of 1,519 port registers beyond 30 ps,
and the layer item open under its pending row (6 of 179 nets, 16.38 um).

Cause: the repair's port-register pass moved 18 early sector registers onto 5 new leaf buffers
(the first run in which it moved any: R11 and R12 moved none, and R13's round with the move was
rejected). The pass ran before ``global_route -start_incremental``, so the incremental global
route never saw its new nets. They got no guides, the detailed router left them without wire and
reported no violation, and ``5_3_eco.rpt`` gave "routing violations: 0". In R15's
``5_3_eco_1.odb`` and ``5_3_eco.odb`` both nets have no wire (read with ``dbNet getWire``).

Commit 80dd3b5 starts the incremental route before the pass, and counts the nets of two pins or
more that have no wire after the detailed route as routing violations (``flow/unrouted.tcl``). The
count, run alone on R15's ``final.odb``, gives 2 (``eco_port_clkbuf_1_net eco_port_clkbuf_2_net``),
and on R13's ``final.odb`` 0.

E13: the repair stage of commit 80dd3b5 (the fix, and a setup margin of 12 ps in place of 5), run
whole on R15's routed database (equal to R13's) at six threads. Round 1 moved the same 18 registers
to 5 new leaves, read +9.3 ps at SS before its route, routed 201 nets without wire (18.8 minutes, 0
violations, 0 nets left without wire) and read on its own extraction setup +6.2 ps at SS, hold
+4.8 ps at FF, no slew or capacitance violation. The stage kept it, and ran no second round, since
nothing was negative. +6.2 ps misses the +8.2 ps that release 1.1 keeps from release 1.0.

Commit 41b2394 judges a round with setup at SS counted
below a target of +8.2 ps (``eco_setup_target``) instead of below 0, so that a kept round still
short of it goes on to round 2. E14: round 2 of that stage alone on E13's kept round (its database
and extraction as round 1's result, best so far -2.0 ps, that is +6.2 ps against +8.2 ps), at six
threads. It resized toward +12.0 ps before its route, added 2 cells, routed 33 nets without wire
(13.7 minutes, 0 violations, 0 nets left without wire) and read on its own extraction setup +9.3 ps
at SS, hold +5.2 ps at FF, no slew or capacitance violation; the stage kept it. A whole run of
that commit takes E13's round 1 and then E14's round 2, since every stage before the repair is
unchanged.

Run R16, trial E15 and run R17
==============================

R16 was ``make signoff`` at eight threads from a clean clone of commit 80dd3b5, started at 16:04
UTC. Its clone was fast-forwarded to 41b2394 at 16:56, during detailed routing, and to 6b8b12b at
17:43, when its repair after routing had begun; it was then stopped. Restarted in the same clone,
``make`` began again at the floorplan, since ``flow/settings.tcl`` had changed, and was stopped
again after four minutes in favour of run R17. Up to detailed routing it had built R13's stages in
1 hour 17 minutes (synthesis 4 minutes, placement 4, the tree stages 10, global routing 20,
detailed routing 39), alone on the machine but for trials at four to six threads.

E15: the repair stage of commit 6b8b12b, run whole on R15's routed database at four threads. Its
early register pass moves onto a buffer from their leaf, besides the port registers more than 25 ps
before the mean, every link register more than 52 ps (``eco_skew_target``) before the latest on the
extraction. On R15's extraction (earliest 241.2 ps, latest 308.2 ps, skew 67.0 ps at SS) it moved
113 registers (18 port registers, 95 others) to 35 new leaves in its first pass and 2 more to one
leaf in its second. Round 1 then read +9.3 ps at SS before its route, routed 254 nets without wire
(21.9 minutes, 0 violations, 0 nets left without wire) and read on its own extraction setup +5.9 ps
at SS, hold +4.0 ps at FF, no slew or capacitance violation, and link registers at SS from 256.4 to
308.3 ps, skew 51.9 ps (read with a script of the same arrival rule on the round's database and
extraction). The stage kept it (shortfalls -2.3 ps against -15.6 ps) and went on to round 2, since
setup was short of +8.2 ps. Round 2 moved no register, resized toward +12.3 ps before its route,
added 4 cells, routed 39 nets without wire (17.5 minutes, 0 violations, 0 left without wire) and
read setup +6.7 ps at SS, hold +5.0 ps at FF, no slew or capacitance violation; kept (-1.5 ps
against -2.3 ps). Skew at SS stayed 51.9 ps (256.4 to 308.3 ps). The worst setup path at SS is the
context read from ``u_ctx_bank1_low`` to ``context_write_data[63]``: +5.9 ps after round 1, +6.7 ps
after round 2, against the +12.3 ps that round 2 read before its route. Its SRAM clock pin is at
244.1 ps and the capturing register's early clock at 229.1 ps, so the SRAM's lead on this path is
short of the 30 ps that the specification plans.

R17 is ``make signoff`` at eight threads from a clean clone of commit 6b8b12b, started at 17:44
UTC, with an empty HOME; its record is runs/routed_r17.rst. It reached the GDS in 1 hour 54 minutes,
with R13's databases through detailed routing and trial E15's repair after routing. Its clock report:
link insertion 308.3 ps at SS (223.0 ps at FF), skew 51.9 ps (45.6 ps at FF), 0 of 1,519 port
registers beyond 30 ps (worst -21.8 ps), SRAM leads 10.3 to 65.4 ps, and the pending layer item
(6 of 182 nets, 16.38 um). ``signoff run --record`` in its clone ended ``SIGNOFF PASS
dalesman_rxl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``,
with setup +6.74 ps at SS and hold +5.01 ps at FF, and wrote runs/signoff.csv, which the release
commit carries.

A run of ``.ci/run`` from a clean clone of commit 41b2394, with an empty HOME, passed in 14 minutes
50 seconds, beside run R16.
A run of ``.ci/run`` from a clean clone of commit b064620 (the flow of 6b8b12b), with an empty HOME,
passed in 13 minutes 52 seconds, beside run R17.

