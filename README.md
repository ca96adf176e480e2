# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R17](runs/routed_r17.png)

The picture shows the final database of run R17 (commit 6b8b12b, the record run of release 1.1:
its sign-off run passed, see Release), with cells and macros only. `runs/clock_tree_r17.png` shows its
link tree above the leaf drivers: the level-1 wires from the core's centre, the level-2 boxes and the
clusters. Release 1.0's layout (run R11 = R12) is below.

![routed layout, run R11](runs/routed_r11.png)

The picture shows the final database of run R11, with cells and macros only, since its wires are finer
than the picture's pixels. The 14 macros stand in two rows in the east half and the output register
in columns along the east edge beside its pins. The intake and CRC lie along the south-west, and the
staging and output side in the band between the rows and west of it. `runs/clock_tree_r11.png` shows
the link clock tree above its leaf drivers.

## Targets and measured results

The first column comes from run R17: `make signoff` at eight threads from a clean clone of commit
6b8b12b, with an empty HOME, and `signoff run --record` on its results, which ended `SIGNOFF PASS
dalesman_rxl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
(runs/routed_r17.rst). R17 is release 1.1's record run, not its release run (see Release). The
second column is release 1.0's: run R12, `make signoff` at eight threads from a clean clone of commit
b72fe39, fast-forwarded to 1f33067 during its repair after routing, whose layout is byte for byte
that of run R11. The sign-off runs are on extracted parasitics at SS, TT and FF. The clock and layout
figures come from the project's clock and layout reports on the same databases.

| target | limit | measured, R17 (release 1.1 record) | R11 = R12 (release 1.0) | source |
| --- | --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,552 at 3 channels, frozen RTL | same | sign-off `size` |
| setup, all corners | 0 at sign-off; release 1.1 keeps +8.2 ps at SS | pass: +6.7 ps at SS, +98.6 ps at TT, +139.2 ps at FF; +8.2 ps missed | +8.2 ps at SS, +99.2 ps at TT, +145.8 ps at FF | sign-off |
| port budgets | inputs: PHY 280 ps, bridge 400 ps, AHB 1.0 ns; outputs: bridge 400 ps, `tx_*` 360 ps, AHB 1.0 ns | pass, worst output +140.1 ps at SS | pass, worst output +109.3 ps at SS | sign-off |
| hold | 0 at every corner | pass in both modes, worst +5.0 ps at FF | +6.3 ps at FF (shift), +7.2 ps (func) | sign-off |
| slew | 320 ps at SS | pass, worst 283.1 ps at SS, 291.2 ps at FF | pass, worst 286.4 ps | sign-off |
| link-clock insertion | at most 350 ps (aim 300); release 1.1: at most 320 ps | 308.3 ps at SS, 223.0 ps at FF | 332.5 ps at SS, 234.4 ps at FF | clock report |
| link-clock skew | at most 80 ps (aim 60) | 51.9 ps at SS, 45.6 ps at FF; sign-off clock skew 47.3 ps | 61.4 ps at SS | clock report and sign-off |
| port registers | within 30 ps of the mean | 0 of 1,519 beyond, worst -21.8 ps; sign-off port skew 21.8 ps | 0 beyond; 19.1 ps | clock report and sign-off |
| link-clock layers | M5 to M7 above the leaf drivers, M1 to M4 only within 5 um of a pin | fails: 6 of 182 nets, farthest 16.4 um, at the strap columns | fails: 3 of 80, 21.5 um | clock report, pending |
| SRAM clock pins | 30 to 70 ps before their input registers | missed: 10.3 to 65.4 ps at SS (reported, judged by no check) | missed: 28.8 to 59.6 ps | clock report |
| hold buffers | under 10% of cell area | 3.22% (4,369 cells) | 3.08% (4,116 cells) | layout report |
| SLVT share | at most 25% of cells | 7.6% of cells, 8.3% of area | 7.8%, 8.5% | layout report |
| outline | core 2:1, 52% start | core 216.00 x 108.00 um, die 220.32 x 112.32 um, 52.0% at floorplan, 59.2% routed | same, 58.7% routed | layout report |
| global route overflow | none | 0 | 0 | flow |
| routing and DRC | clean | router 0 violations, sign-off routing, drc and lvs pass | same | sign-off |
| static IR drop | at most 3% per rail | VSS 1.57%, VDD 1.42% | VSS 1.57%, VDD 1.42% | sign-off `ir` |
| power | none | 162.7 mW at TT | 161.6 mW | sign-off |
| routed wire | none (record within 2%) | 690,326 um | 646,791 um | sign-off `routing` |
| scan | chains of one domain, at most 1,000 flops, shift clean | 20 chains, longest 712, all shift | same | scan shift simulation |
| reset | no control output unknown after reset | none unknown | same | four-state reset simulation |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | same | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | same | `make test` |

The SRAM has a typical-only Liberty model, which the sign-off derates by 10% at every corner, so the
setup and hold figures of paths through an SRAM are estimates. Power and IR drop rest on that model's
power plus the 1.5 mW per macro that the specification assumes. The SRAM cell has no layout, so DRC
and LVS see the 14 `fakeregfile_128x64` cells as empty boxes.

## Release

| release | commit | run | state |
| --- | --- | --- | --- |
| 1.1 | not yet made; release commit 71474de, which carries R17's figures in `runs/signoff.csv` | R17 (commit 6b8b12b): record run, `make signoff` exit status 0 and `SIGNOFF PASS`; R18 and R19 (clean clones of 71474de at eight and six threads) started at 20:21 UTC and had not ended at landing | open: the release run's results (`make signoff`, `--release`, `make handoff`, `make handoff-faults`) and the second build's are not known. Before R17: R15 (commit aaf1938) ended `SIGNOFF FAIL (not signed off): 25 passed; failed: routing, lvs, parasitics` (two new leaf nets of its repair after routing had no wire; fixed in 80dd3b5); R13 and R14 (commit 191ceb7) ended `SIGNOFF FAIL: 26 passed; failed: slack, record` (hold -7.88 ps at FF; repair rule fixed in aaf1938) |
| 1.0 | 4aabff7 | R12 (this machine) | signed off on R12's layout; known miss: run B1, a clean clone of 4aabff7 on another machine, built another layout and missed the link insertion limit (350.2 ps at SS) |

Release 1.0's layout depended on the machine's memory addresses: global placement held the `br_ready`
gates in an order taken from the timer's object handles. Run B1 (runs/rebuild_b1/README.rst), a clean
clone of 4aabff7 on another machine of the project's kind, placed them otherwise, and its `make signoff`
ended with exit status 2: record failed (wire +8.4%), and the clock report failed link insertion
(350.2 ps), 4 port registers beyond 30 ps (worst +30.9 ps) and the pending layer item. Commit a72da59
takes those gates in order of name. Two clean clones of it, at eight and four threads, then gave the
same databases at every stage through detailed placement (Runs, D1), and two clean clones of commit
191ceb7 (R13 at eight threads, R14 at six threads in another folder) built the same layout through
detailed routing (DEF byte for byte; runs/routed_r13.rst).

What a clean build on another machine can move: on this machine neither the thread count (four, six,
eight) nor the clone's folder moved any stage's result once the order was fixed, and B1, built on
another machine before the fix, equalled this machine's rebuild of the same placement order through
the repair after the tree. The one cause found was the order by address. Builds on another machine
after the fix have not been run, so the figures below are this machine's; a figure that moves there
would mean a cause not yet found.

Commit 191ceb7 replaces the tree builder's link distribution with the project's own (specification,
Clocks). At the clock-tree stage its latest link register is 324.3 to 327.6 ps at SS on the estimate
on three placements, against 358.1 and 366.8 ps for the tree builder on two (Runs, tree trials). On
R13's extraction the link insertion is 308.2 ps at SS (limit 350, release 1.1's bound 320, aim 300),
with skew 67.0 ps (limit 80, aim 60: missed), 0 of 1,519 port registers beyond 30 ps (worst -29.3 ps)
and SRAM leads of 9.8 to 65.0 ps.

Commit 6b8b12b adds three things to the repair after routing (specification, Repair after routing):
the incremental route starts before any edit (R15 left two new leaf nets without wire), every link
register more than 52 ps before the latest moves onto a buffer from its leaf (skew 67.0 to 51.9 ps),
and rounds are judged with setup at SS counted below +8.2 ps, so that a second round works toward
it. Run R17, a clean clone of 6b8b12b, gave link insertion 308.3 ps, skew 51.9 ps and 0 of 1,519
port registers beyond 30 ps at SS, and its sign-off run passed with setup +6.7 ps at SS (the second
round read +12.3 ps before its route and lost 5.6 ps in it) and hold +5.0 ps at FF.

Release 1.0 rests on run R12: `make signoff` at eight threads from a clean clone of commit b72fe39,
with an empty HOME, on this machine. Its clone was fast-forwarded to commit 1f33067 at 23:05, while
its repair after routing ran. The files that differ between the two commits (documents, `runs/`,
`runs/signoff.csv` with R11's figures, the pending row's text and the clock table's run label in
`scripts/measure.mk`) are read only by the project's checks and the sign-off after the GDS, so R12 read
1f33067's content throughout. Its netlist and DEF are byte for byte those of run R11 (record: Runs,
Run R12).

- `make signoff` ended with exit status 0. Its sign-off run ended `SIGNOFF PASS dalesman_rxl: 28
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, with `record` passing 17 of
  17 against `runs/signoff.csv`.
- Every project check passed but the clock report, whose layer item is open under its pending row,
  and the SRAM clock table's check against the sign-off's own timing passed.
- `signoff run signoff/dalesman_rxl.toml --release` on R12's results, in its own output folder, ended
  `SIGNOFF PASS dalesman_rxl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults`.
- `make handoff`, run plainly in R12's clone after `make signoff`, rebuilt nothing of the flow and
  built every view (exit status 0): the written SDC timed the block as the project's does within
  1.627 ps against 2.5 ps, and the abstract's 1,482 signal pins sat on their edges. `make
  handoff-faults` then failed both planted faults as expected (exit status 0).
- Earlier versions of this file rested Release 1.0 on run R8 (commit 52433ba, previous machine),
  whose `--release` sign-off passed but whose `make signoff` exit status was never seen. R12
  replaces it.

The earlier runs on this machine: R9 (commit e33a710) had no sign-off result, with setup at -39.4 ps
after its repair after routing; trials E9 and E10 found the two causes, which commit b72fe39 fixes.
R10 (commit a354d85) was stopped at global routing, when its clock-tree stage showed that it would miss
the insertion limit by about 2 ps; the cluster trials that followed set 40 um. R11 (commit 15e84fe)
built the same layout as R12 and failed only the record check against R8's figures.

## Status

Closed in this version:
- specification, interface, integration notes and the design review table (doc/), with the review of
  the changed clock plan (rows C1 to C6);
- Murphi models of the replay protocol and of the S1 to S3 pipeline, passing under `make model`
  (about six minutes, outside CI); their findings are in the specification;
- RTL of all six units with `NUM_CHANNELS` = 3, frozen at commit d348b90 (content of f84f3eb, on
  which every run from P3 on was built), with the outline fixed with it: core 216.00 x 108.00 um,
  die 220.32 x 112.32 um (24,746 um2);
- the reference model and the twelve-run testbench passing with coverage and mutants, and
  `tb/context_port.sh`, which checks every write at the four context macros against the writes that
  the reference model expects;
- constraints for `func` and `shift`, synthesis, floorplan, power grid with VIA56 stacks, scan,
  placement with the held cells in order of name (the layout no longer moves with memory
  addresses), the designed link tree (leaf drivers, the project's own distribution to one depth,
  wide trunk, SRAMs on a branch of their own with a lead window, and a stop at the tree stage when
  the corrected estimate passes 320 ps), timing repair with the estimate's capacitance fitted to
  extraction, routing, the repair after routing (early link registers onto new leaves for the port
  window and the 60 ps skew, rounds judged against +8.2 ps of setup at SS, nets left without wire
  counted as violations), fill, extraction and the GDS, all as scripted stages under `make`;
- the hand-off views and their checks (`make handoff`, `make handoff-faults`);
- the project's checks: floorplan checker, clock report (insertion by segment, skew, port registers,
  SRAM leads, layers), layout report, scan shift and four-state reset simulations, the SRAM clock
  table and its check against the sign-off's timing, each with planted faults that it fails; a
  pending row covers only the clock report items that it names, a check failing beyond its row
  prints the items not pending, and a passing check asks for its row's removal (`make
  pending-rule-test`, in CI, with a planted fault).

Open:

| item | figure | cause |
| --- | --- | --- |
| release 1.1 | not made | The release commit 71474de carries R17's figures; R18 and R19 build it. Still to see: a clean clone of it with `make signoff` (exit status 0 and `SIGNOFF PASS`), `signoff run --release`, `make handoff` and `make handoff-faults`, and a second clean build at six threads in another folder; then `runs/signoff.csv`, the integration notes, the SRAM clock table (labelled R18, the planned release run) and the clock figures are renewed from the release run. |
| link skew against release 1.1's bound | met in R17: 51.9 ps at SS (R13 67.0 ps, R15 68.3 ps) against 60 ps | The tree stage balances on the estimate, where the earliest registers (staging-slot and `enq_payload` data registers alone behind ICGx3 clones, 241 to 246 ps on the extraction) were not early. The repair after routing now moves every link register more than 52 ps before the latest onto a buffer from its leaf (113 registers to 36 new leaves in R17). Stays open until the release run shows it. |
| setup margin | +6.7 ps at SS (R17) against the +8.2 ps of release 1.0 | The worst path is the context read from an SRAM (`u_ctx_bank1_low`) to `context_write_data[63]`, whose SRAM clock pin leads its driving registers by 30.7 ps (R17's SRAM clock table), at the window's lower edge and 19 ps short of the tree stage's 50 ps aim; `u_ctx_bank0_low`, with a lead of 55.8 ps, has +29.0 ps from its read data. The repair works to a 12 ps margin and runs a second round while SS setup is below +8.2 ps; R17's second round read +12.3 ps before its route and +6.7 ps after it (trial E14, without the skew pass: +9.3 ps). Longer SRAM leads (next row) would give this path its time. |
| link tree's layers (pending) | 6 of 179 nets with M1 to M4 wire beyond 5 um of a pin, farthest 16.4 um (R13, R15); 3 of 80, 21.5 um (R11) | Three attempts have missed it: double spacing on M6 (R3 to R8), minimum spacing on M6 (R6, did not route clean in three hours), and VIA56 stacks, which clear 53% of the M6 tracks at a strap column against 15% (trial T9, in the flow from R11). Tree wires still drop to M4 at the strap columns. Insertion and skew pass with the dips. |
| SRAM clock leads | 10.3 to 65.4 ps at SS against 30 to 70 ps (R17); 28.8 to 59.6 ps (R11) | The SRAMs hang from one branch buffer beside the root, whose net runs about 260 um to both macro rows, and the leads fall along it (queue SRAMs 37.2 ps at `u_queue_header0` down to 10.3 ps at `u_queue_payload7`); the leads were 33.4 to 67.8 ps on the tree stage's estimate. No check judges the window, and the worst setup path runs from an SRAM with a short lead. A branch buffer for each macro row is the next step; it changes the tree, so it needs whole runs. |
| link clock aims | 308.3 ps insertion at SS against an aim of 300 ps (R17); skew 51.9 ps meets its aim of 60 ps | Input and trunk take 112 ps, the distribution 135.6 ps on the mean, the leaf drivers 33.0 ps. The limits of 350 and 80 ps and release 1.1's bound of 320 ps pass. |
| estimate against extraction on this machine | R9: +44.9 ps at global routing, -23.8 ps extracted on one path; R11: +9.6 to +8.3 ps | On R9, 58.8 ps of the error was one wire, the output arbiter's select net (a BUFx12f driving 41 loads) to its farthest load. The estimate's error on that net is not found; R11's placement did not show it. |
| densest 20 um window beside the sector pins | 73.4% after global routing against 65% at placement (R11) | Hold buffers and the tree's cells are added there after placement, and the sector inputs' hold buffers are not steered away from it. |
| surviving mutants | 2 of 30: the write enable stuck on at `u_ctx_bank0_high`, the write clock inverted at `u_ctx_bank1_high` | Neither changes an output, and the sign-off's design check does not accept a bench that observes inside the design. `tb/context_port.sh` compares every write at the context macros with the reference model's and catches both. |
| clock review rows C1, C2, C3, C6 | measured, not changed | Leaf drivers sized to one delay, late port registers, the SRAM buffers' load on the tree, chain order in arrival bins. |
| trunk rule on M5 | 0.048 um spacing against the kit's 0.072 um beside a wide wire | The main detailed route kept clear of it in every run. The repair routes the trunk again on its guides. The sign-off's routing check holds the kit's figure and passed. |
| `make handoff-faults` in a run's clone | in R8's and R11's clones it began to run synthesis and every stage again; in R12's clean clone it did not | In R11's clone the fast-forward had changed `flow/settings.tcl`, which puts every stage from the floorplan out of date, but not synthesis; the cause of the synthesis rerun is not found. In R11's case `make signoff`'s checks were running in the same clone. |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `dalesman_rxl` is the top |
| `sim/` | behavioural models of the SRAM macro and of the clock gate cell |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the replay protocol and of the S1 to S3 pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages from floorplan to the final database and GDS |
| `scripts/` | floorplan checker, clock and layout reports, scan shift and reset simulations, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), which is the sign-off: only
`SIGNOFF PASS` signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA and Python 3,
and, for `make model` only, the Debian package `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/dalesman_rxl.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching, repair, detailed placement, timing |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and repair (and hold repair in shift), global and detailed routing, the repair after routing, fill and extraction, GDS |
| `make eco` | repair on the extracted parasitics of the routed block (nets over their slew limit split by location, the resizer on the nets still over a limit, then sizing with the cells of long nets held, and hold buffers) and a route of the changed nets, in up to two rounds; part of the chain to the GDS, and each round kept only if it routes clean, the worst slacks improve and no slew or capacitance violation is added |
| `make signoff` | every result to the GDS, the project's checks on the final layout (with `tb/context_port.sh`), the whole sign-off run, and the SRAM clock table from it |
| `make handoff`, `make handoff-faults` | hand-off views into `build/handoff` with their SDC and pin-edge checks, and those checks on planted faults |
| `make -f scripts/measure.mk clock-table` | the SRAM clock table (doc/clock_table.rst) from the last sign-off run's database |
| `make -f scripts/measure.mk clock-table-check` | the table's arrivals and slacks against that sign-off run's own timing at SS and FF |
| `make check-floorplan` | the floorplan and scan checker on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make -f scripts/measure.mk measure` | clock and layout reports on `build/flow/final.odb` |
| `make -f scripts/netlist_checks.mk netlist-checks` | scan shift and reset simulations and their planted faults |
| `make model` | the two Murphi models (outside CI, about six minutes) |
| `make pending-rule-test` | the project checks' pending rule on stub logs, and on a planted fault that must fail it (in CI) |

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 to R3, R5, R7 to R13, R15 and R17
ran at 8, R14 at 6). From commit a72da59 the thread count does not change the layout: D1 at four and eight
threads, and R13 and R14 at eight and six, built the same databases. R13 reached the GDS in 2 h 38 min
(the tree stage 7 minutes, global routing with its repair 32 minutes, detailed routing 59 minutes) and
its `make signoff` ended at 12:57, 3 h 47 min after its start, beside R14 and other runs.
R17, with only trials and CI beside it, reached the GDS in 1 h 54 min (detailed routing 36 minutes,
the repair after routing with two rounds 37 minutes).
`FLOW_CLOCK_INSERTION_STOP` in the environment sets another bound for the tree stage's stop (a planted
case; the flow's own bound is 320 ps).
`make signoff` took 4 h 45 min in run R7 (3 h 25 min to the GDS) and 3 h 54 min to the GDS in R8 on
the previous machine. On this machine run R9 spent 2 h 22 min in detailed routing alone; with VIA56
stacks run R11 reached the GDS in 2 h 2 min (detailed routing 40 minutes), and its project checks,
sign-off run and SRAM clock table took about another 70 minutes.
CI (`.ci/run`) runs `make test`, the flow through detailed placement, the floorplan checker and its
planted faults, `signoff run --early`, and the scan shift and reset simulations with their faults on the
placed netlist.
