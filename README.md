# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,800
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R24](runs/routed_r21.png)

The picture shows the final database of run R21, whose layout run R24 built again (its DEF equal byte
for byte, its GDS equal in geometry), with cells and macros only. `runs/clock_tree_r21.png` shows its
link tree above the leaf drivers: the level-1 wires from the core's centre, the level-2
boxes and the clusters. The 14 macros stand in two rows in the east half and the output register in
columns along the east edge beside its pins. The intake and CRC lie along the south-west, and the
staging and output side in the band between the rows and west of it. Release 1.0's layout (run R11
= R12) is `runs/routed_r11.png`.

## Targets and measured results

The first column comes from run R24, `make signoff FLOW_THREADS=8` from a clean clone of commit
21685dc with an empty HOME, which ended at 18:25 UTC with exit status 0 and `SIGNOFF PASS dalesman_rxl:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` (runs/routed_r24.rst). Its
layout has the link control's CRC rule for a full header in sector 7 and the repair after routing of
commit 973a325, and is run R21's. The second column is release 1.0's (run R12, whose layout
is byte for byte R11's). The sign-off runs are on extracted parasitics at SS, TT and FF. The clock
and layout figures come from the project's clock and layout reports on the same databases.

| target | limit | measured, R24 | R11 = R12 (release 1.0) | source |
| --- | --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,787 at 3 channels | 46,552 | sign-off `size` |
| setup, all corners | 0 at sign-off; release 1.1 keeps +8.2 ps at SS | pass: +7.6 ps at SS, +86.9 ps at TT, +128.7 ps at FF; +8.2 ps missed | +8.2 ps at SS, +99.2 ps at TT, +145.8 ps at FF | sign-off |
| port budgets | inputs: PHY 280 ps, bridge 400 ps, AHB 1.0 ns; outputs: bridge 400 ps, `tx_*` 360 ps, AHB 1.0 ns | pass | pass | sign-off |
| hold | 0 at every corner | pass in both modes, worst +5.7 ps at FF | +6.3 ps at FF (shift), +7.2 ps (func) | sign-off |
| slew | 320 ps at SS | pass (electrical, 13 of 13 items) | pass, worst 286.4 ps | sign-off |
| link-clock insertion | at most 350 ps (aim 300); release 1.1: at most 320 ps | 301.4 ps at SS, 220.0 ps at FF | 332.5 ps at SS, 234.4 ps at FF | clock report |
| link-clock skew | at most 80 ps (aim 60) | 51.1 ps at SS, 46.8 ps at FF; sign-off clock skew 46.6 ps | 61.4 ps at SS | clock report and sign-off |
| port registers | within 30 ps of the mean | 0 of 1,519 beyond, worst -24.7 ps; sign-off port skew 23.0 ps | 0 beyond; 19.1 ps | clock report and sign-off |
| link-clock layers | M5 to M7 above the leaf drivers, M1 to M4 only within 5 um of a pin | fails: 6 of 178 nets, farthest 70.2 um | fails: 3 of 80, 21.5 um | clock report, pending |
| SRAM clock pins | 30 to 70 ps before their input registers | missed: 14.6 to 73.1 ps at SS (reported, judged by no check) | missed: 28.8 to 59.6 ps | clock report |
| hold buffers | under 10% of cell area | 3.00% (4,039 cells) | 3.08% (4,116 cells) | layout report |
| SLVT share | at most 25% of cells | 6.8% of cells, 7.8% of area | 7.8%, 8.5% | layout report |
| outline | core 2:1, 52% start | core 216.00 x 108.00 um, die 220.32 x 112.32 um, 52.0% at floorplan, 58.9% routed | same, 58.7% routed | layout report |
| global route overflow | none | 0 | 0 | flow |
| routing and DRC | clean | router 0 violations, sign-off routing, drc and lvs pass | same | sign-off |
| static IR drop | at most 3% per rail | 1.57% worst rail | VSS 1.57%, VDD 1.42% | sign-off `ir` |
| power | none | 162.4 mW at TT | 161.6 mW | sign-off |
| routed wire | none (record within 2%) | 675,580 um | 646,791 um | sign-off `routing` |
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
| 1.1 | not made | R24 (the current layout) | deferred while two defects were mended, in the link control's CRC rule and the repair's put-back; R24 is the signed-off layout with both mends, and no release has been cut from it |
| 1.0 | 4aabff7 | R12 (this machine) | signed off on R12's layout; known miss: run B1, a clean clone of 4aabff7 on another machine, built another layout and missed the link insertion limit (350.2 ps at SS) |

Run R24 rests on commits 8d3498c (a flit whose sector 7 holds a full header never has a good CRC,
and a failed route in the repair's second round puts back the best database and its extraction) and
973a325 (registers short of setup clocked later where their outputs have slack). It reached the GDS in
2 h 27 min and its `make signoff` ended 3 h 32 min after its start. In the same clone, `make handoff` and
`make handoff-faults` then passed. `runs/signoff.csv` holds the figures of R21, whose layout R24
repeats; R24's own record check passed against them. Runs R20 and R21 (R20's clone made again from its
repair after routing) built the same layout first, and trials E16 and E16o show the put-back after a
failed route with and without the mend (Runs).

No ECO or metal-change patch exists: R24's layout comes whole from the flow, and the repair after
routing is one of its scripted stages.

Release 1.0's layout depended on the machine's memory addresses: global placement held the `br_ready`
gates in an order taken from the timer's object handles. Run B1 (runs/rebuild_b1/README.rst), a clean
clone of 4aabff7 on another machine of the project's kind, placed them otherwise and missed the link
insertion limit. Commit a72da59 takes those gates in order of name. On this machine neither the
thread count (four, six, eight) nor the clone's folder has moved any stage's result since then (Runs,
D1, R13 and R14). Builds on another machine after the fix have not been run, so the figures here are
this machine's.

Release 1.0 rests on run R12: `make signoff` at eight threads from a clean clone of commit b72fe39,
fast-forwarded to 1f33067 during its repair after routing, which ended with exit status 0 and
`SIGNOFF PASS dalesman_rxl: 28 passed`; `signoff run --release`, `make handoff` and `make
handoff-faults` passed on its results (Runs, Run R12).

## Status

Closed in this version:
- specification, interface, integration notes and the design review table (doc/), with the review of
  the changed clock plan (rows C1 to C6);
- Murphi models of the replay protocol and of the S1 to S3 pipeline, passing under `make model`
  (about six minutes, outside CI); their findings are in the specification;
- RTL of all six units with `NUM_CHANNELS` = 3, changed since release 1.0 only at commit 8d3498c
  (a flit whose sector 7 holds a full header never has a good CRC), with the outline fixed: core
  216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2);
- the reference model and the twelve-run testbench passing with coverage and mutants, with a directed
  test of peer fields behind a full header and a reserved kind in sector 7 (inside the `format` run,
  and alone as `+test=peer_fields`), whose bound on the first edge of `tx_rx_ready` (11 to 16) failed a
  planted input that raises it at edge 10 (Runs), and `tb/context_port.sh`, which checks every write at the four
  context macros against the writes that the reference model expects;
- constraints for `func` and `shift`, synthesis, floorplan, power grid with VIA56 stacks, scan,
  placement with the held cells in order of name, the designed link tree (leaf drivers, the
  project's own distribution to one depth, wide trunk, SRAMs on a branch of their own with a lead
  window, and a stop at the tree stage when the corrected estimate passes 320 ps), timing repair with
  the estimate's capacitance fitted to extraction, routing, the repair after routing (early link
  registers onto new leaves for the port window and the skew, registers short of setup clocked later
  where their outputs have slack, rounds judged against +8.2 ps of setup at SS, nets left without
  wire counted as violations, the best database put back after a failed or rejected round), fill,
  extraction and the GDS, all as scripted stages under `make`;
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
| `make` in a clone that has built before | reran every stage from the floorplan in R20's clone (make's debug output: "due to: unknown reasons"), and `make handoff` reran the repair's extraction there | The cause is not found. Later, a real `make --debug=b build/flow/final.odb` in the same clone remade only the content stamps and found the final database up to date. `make -n` always lists every stage, since a dry run cannot see that a stamp kept its content. |
| setup margin | +7.6 ps at SS (R24) against the +8.2 ps of release 1.0 | The repair's second round read +6.6 ps before its route and +7.6 ps after it. |
| link tree's layers (pending) | 6 of 178 nets with M1 to M4 wire beyond 5 um of a pin, farthest 70.2 um (R24); 6 of 182, 16.4 um (R17) | Three attempts have missed it: double spacing on M6 (R3 to R8), minimum spacing on M6 (R6), and VIA56 stacks (trial T9, in the flow from R11). Tree wires drop to M4 at the strap columns. The 70.2 um net was not looked into. |
| SRAM clock leads | 14.6 to 73.1 ps at SS against 30 to 70 ps (R24) | The SRAMs hang from one branch buffer beside the root, whose net runs about 260 um to both macro rows. A branch buffer for each macro row is the next step; it changes the tree. |
| `NUM_CHANNELS` = 6 | the bench's `bridge` run (seed 5) fails at cycle 26,031 with a retry request that the reference model does not predict | Traced in a scratch clone to the bench, not the RTL. The test that fills the free list to two entries turns the model's free-list check off and releases the bridge credits 30 cycles after its flit, which can fall one cycle after the far end's replay reaches the pins while the list is still empty, so the RTL's second credit error is not predicted. Releasing the credits once the error event has taken effect made all twelve runs pass at 3 and 6 channels there (coverage and mutants not run). The change is not made in `tb/`, since the current milestone asks for no other work. |
| peer-field test | inside the `format` run | The sign-off allows at most twelve bench runs and the list has twelve, so `+test=peer_fields` has no run of its own. |
| estimate against extraction on this machine | R9: +44.9 ps at global routing, -23.8 ps extracted on one path; R11: +9.6 to +8.3 ps | On R9, 58.8 ps of the error was one wire, the output arbiter's select net. |
| densest 20 um window beside the sector pins | 73.0% after global routing (R24) against 65% at placement | Hold buffers and the tree's cells are added there after placement. |
| surviving mutants | 2 of 30: the write enable stuck on at `u_ctx_bank0_high`, the write clock inverted at `u_ctx_bank1_high` | Neither changes an output; `tb/context_port.sh` catches both. |
| clock review rows C1, C2, C3, C6 | measured, not changed | Leaf drivers sized to one delay, late port registers, the SRAM buffers' load on the tree, chain order in arrival bins. |
| trunk rule on M5 | 0.048 um spacing against the kit's 0.072 um beside a wide wire | The repair routes the trunk again on its guides; the sign-off's routing check passed. |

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

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 to R3, R5, R7 to R13, R15, R17 and R20
to R24 ran at 8, R14 at 6). From commit a72da59 the thread count does not change the layout: D1 at four and eight
threads, and R13 and R14 at eight and six, built the same databases. R13 reached the GDS in 2 h 38 min
(the tree stage 7 minutes, global routing with its repair 32 minutes, detailed routing 59 minutes) and
its `make signoff` ended at 12:57, 3 h 47 min after its start, beside R14 and other runs.
R17, with only trials and CI beside it, reached the GDS in 1 h 54 min (detailed routing 36 minutes,
the repair after routing with two rounds 37 minutes).
R24 reached the GDS in 2 h 27 min (detailed routing 51 minutes, the repair after routing with two
rounds 42 minutes) and its `make signoff` ended 3 h 32 min after its start; `make -j2 handoff` and
`make handoff-faults` then took 8 minutes.
`FLOW_CLOCK_INSERTION_STOP` in the environment sets another bound for the tree stage's stop (a planted
case; the flow's own bound is 320 ps).
`make signoff` took 4 h 45 min in run R7 (3 h 25 min to the GDS) and 3 h 54 min to the GDS in R8 on
the previous machine. On this machine run R9 spent 2 h 22 min in detailed routing alone; with VIA56
stacks run R11 reached the GDS in 2 h 2 min (detailed routing 40 minutes), and its project checks,
sign-off run and SRAM clock table took about another 70 minutes.
CI (`.ci/run`) runs `make test`, the flow through detailed placement, the floorplan checker and its
planted faults, `signoff run --early`, and the scan shift and reset simulations with their faults on the
placed netlist.
