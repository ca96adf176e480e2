# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R8](runs/routed_r8_small.png)

The picture shows the final database of run R8, with cells and macros only, since its wires are finer
than the picture's pixels. The 14 macros stand in two rows in the east half and the output register
in columns along the east edge beside its pins. The intake and CRC lie along the south-west, and the
staging and output side in the band between the rows and west of it. `runs/routed_r8.png` is the full-size picture and
`runs/clock_tree_r8.png` the link clock tree above its leaf drivers.

## Targets and measured results

Routed figures come from run R8: `make signoff` at eight threads from a clean clone of commit
52433ba, with an empty HOME (record: Run R8, in runs/). The sign-off run is on extracted parasitics at
SS, TT and FF. The clock and layout figures come from the project's clock and layout reports on the
same database. `signoff run signoff/dalesman_rxl.toml --release` on R8's results ended `SIGNOFF PASS
dalesman_rxl: 29 passed`. The design is not signed off, because the project's clock report fails its
item on the link tree's layers, which stands in `signoff/pending`. The R7 column is the run before
(commit ce0bf68).

| target | limit | measured (R8) | R7 | source |
| --- | --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,552 at 3 channels, frozen RTL | same | sign-off `size` |
| setup, all corners | 0 at sign-off | pass: +4.9 ps at SS, +86.5 ps at TT, +129.4 ps at FF | +4.8 ps at SS | sign-off |
| port budgets | inputs: PHY 280 ps, bridge 400 ps, AHB 1.0 ns; outputs: bridge 400 ps, `tx_*` 360 ps, AHB 1.0 ns | pass, worst output +111.2 ps at SS | pass | sign-off |
| hold | 0 at every corner | pass in both modes, worst +5.2 ps at FF | +5.2 ps at FF | sign-off |
| slew | 320 ps at SS | pass, worst 308.7 ps | pass | sign-off |
| link-clock insertion | at most 350 ps (aim 300) | 343.8 ps at SS, 246.7 ps at FF: limit met, aim missed | 345.2 ps | clock report |
| link-clock skew | at most 80 ps (aim 60) | 74.9 ps at SS: limit met, aim missed | 74.9 ps | clock report |
| port registers | within 30 ps of the mean | 0 of 1,519 beyond; sign-off port skew 19.4 ps of 40 | same | clock report and sign-off |
| link-clock layers | M5 to M7 above the leaf drivers, M1 to M4 only within 5 um of a pin | fails: 7 of 84 nets beyond, farthest 42.9 um, where the trunk's M6 run drops to M4 under the strap columns | fails, farthest 74.5 um | clock report, pending |
| SRAM clock pins | 30 to 70 ps before their input registers | missed: 25.8 to 77.0 ps at SS (reported, judged by no check) | same | clock report |
| hold buffers | under 10% of cell area | 3.12% (4,199 cells) | 3.12% | layout report |
| SLVT share | at most 25% of cells | 8.3% of cells, 8.8% of area | same | layout report |
| outline | core 2:1, 52% start | core 216.00 x 108.00 um, die 220.32 x 112.32 um, 52.0% at floorplan, 58.9% routed | same | layout report |
| global route overflow | none | 0 | 0 | flow |
| routing and DRC | clean | router 0 violations, sign-off routing, drc and lvs pass | 1 M5 spacing violation | sign-off |
| static IR drop | at most 3% per rail | VSS 1.57%, VDD 1.42% | same | sign-off `ir` |
| power | none | 162.5 mW at TT | 162.5 mW | sign-off |
| scan | chains of one domain, at most 1,000 flops, shift clean | 20 chains, longest 712, all shift | same | scan shift simulation |
| reset | no control output unknown after reset | none unknown | same | four-state reset simulation |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | same | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | same | `make test` |

The SRAM has a typical-only Liberty model, which the sign-off derates by 10% at every corner, so the
setup and hold figures of paths through an SRAM are estimates. Power and IR drop rest on that model's
power plus the 1.5 mW per macro that the specification assumes. The SRAM cell has no layout, so DRC
and LVS see the 14 `fakeregfile_128x64` cells as empty boxes.

## Release

Release 1.0 rests on run R8, a clean clone of commit 52433ba. The commits after it change the
documents, `runs/`, `runs/signoff.csv`, the clock table's run label and the key of the pending row
(with `scripts/project_checks.sh`, which reads it), and add the power-grid setting `pdn_stack_via56`
of trial T9, which is off. No file of the design changed, and with that setting off the flow builds
what R8's did.

- `signoff run signoff/dalesman_rxl.toml --release` on R8's results ended `SIGNOFF PASS dalesman_rxl:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. It passed function,
  equivalence, crossings, setup and hold in both modes at every corner, input and output budgets,
  clocks and port skew, slew and capacitance, placement, routing, DRC, LVS, IR drop and power.
- `make signoff`'s own sign-off run also passed (29 groups, with `record` against R7's figures), and
  so did every project check but the clock report's layer item. The machine was shut down while the
  SRAM clock table's planted faults ran, so the exit status of `make signoff` was not seen, and R8's
  clock table and databases were lost with it. `doc/clock_table.rst` is run R7's.
- `make handoff` built every view from R8's final database in 23 minutes at four threads. The written
  SDC timed the block as the project's does within 0.903 ps against a tolerance of 2.5 ps, and the
  abstract's 1,482 signal pins sat on their edges. Both checks failed their planted faults, in a
  scratch clone holding copies of the views (see Open).
- The design is not signed off: the link tree's layers fail the project's clock report. That item and
  the other open ones are listed under Status with their figures and causes.
- Run R9 repeated `make signoff` from a clean clone of commit e33a710 on a new machine. It matched R5
  to R8 through detailed placement (densest window 63.5% at the same place) and diverged at the clock
  tree stage (64.4% after the tree against 65.2%). Its detailed routing took 2 h 22 min and its first round of the repair after routing 45 minutes of routing, which left
  setup at -39.4 ps at SS with 61 slew pins. Its second round routed clean but read -42.9 ps and was
  rejected, so -39.4 ps and 61 slew pins went on to the GDS. The run was still in its finish and
  checks when this version was landed, so R9 has no sign-off result, and its sign-off could not have
  passed setup or slew. R8 stands as the release run (record: Runs, Run R9).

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
- constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement, the designed
  link tree (leaf drivers, distribution, wide trunk, SRAM hang with a lead window), timing repair with
  the estimate's capacitance fitted to extraction, routing, the repair after routing, fill,
  extraction and the GDS, all as scripted stages under `make`;
- the hand-off views and their checks (`make handoff`, `make handoff-faults`);
- the project's checks: floorplan checker, clock report (insertion by segment, skew, port registers,
  SRAM leads, layers), layout report, scan shift and four-state reset simulations, the SRAM clock
  table, each with planted faults that it fails.

Open:

| item | figure | cause |
| --- | --- | --- |
| link tree's layers (pending) | 7 of 84 nets with M1 to M4 wire beyond 5 um of a pin, farthest 42.9 um (R8) | Three attempts have missed it. Double spacing on M6 (R3 to R8) dips to M4 under the strap columns. Minimum spacing on M6 kept the trunk on M6, but the whole flow with it (run R6) did not route clean in three hours. Trial T9 found the strap stacks' M6 pads 0.054 um high, which leaves 15% of the M6 tracks clear; the kit's VIA56 clears 53%, but 5 tree nets still dipped (farthest 47.8 um), and on R9's route the trunk kept M4 guides where wiring funnels past the west end of the south macro row. Insertion and skew pass with the dips. |
| SRAM clock leads | 25.8 to 77.0 ps at SS against 30 to 70 ps (R8) | The tree stage's lead passes (up to six) hold the leads in the window on the placement estimate, and routing moves them. No check judges the window. |
| link clock aims | 343.8 ps insertion and 74.9 ps skew at SS against aims of 300 and 60 ps (R8) | The trunk and the distribution take 236 ps of the insertion. The limits of 350 and 80 ps pass. |
| densest 20 um window beside the sector pins | 74.7% after global routing against 65% at placement | Hold buffers and the tree's cells are added there after placement, and the sector inputs' hold buffers are not steered away from it. |
| surviving mutants | 2 of 30: the write enable stuck on at `u_ctx_bank0_high`, the write clock inverted at `u_ctx_bank1_high` | Neither changes an output, and the sign-off's design check does not accept a bench that observes inside the design. `tb/context_port.sh` compares every write at the context macros with the reference model's and catches both. |
| clock review rows C1, C2, C3, C6 | measured, not changed | Leaf drivers sized to one delay, late port registers, the SRAM buffers' load on the tree, chain order in arrival bins. |
| trunk rule on M5 | 0.048 um spacing against the kit's 0.072 um beside a wide wire | The main detailed route kept clear of it in every run. The repair's route did not in R7, and from R8 on it routes the trunk again on its guides. The sign-off's routing check holds the kit's figure. |
| repeat of the release run (R9) | setup -39.4 ps at SS and 61 slew pins after the repair after routing (its second round rejected at -42.9 ps), no sign-off result | On the new machine the layout differs from the clock tree stage on, detailed routing needed 43 passes, and the repair's route moved enough wire to lose 45 ps against its estimate. Trial T9's VIA56 stacks cut detailed routing on R9's own global route from 43 passes to 19. |
| SRAM clock table | run R7's table in doc/ | R8's table was lost with its machine, and R9 did not reach it. Its agreement with the sign-off's timing was last checked on run R2's table. |
| `make handoff-faults` in R8's clone | began to run synthesis again and was stopped | Not found. The faults failed as expected in a scratch clone holding copies of the views. |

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
| `make eco` | repair on the extracted parasitics of the routed block (nets over their slew limit split by location, then sizing and hold buffers) and a route of the changed nets, in up to two rounds, the second with the cells of long nets held; part of the chain to the GDS, and each round kept only if it routes clean and the worst slacks improve |
| `make signoff` | every result to the GDS, the project's checks on the final layout (with `tb/context_port.sh`), the whole sign-off run, and the SRAM clock table from it |
| `make handoff`, `make handoff-faults` | hand-off views into `build/handoff` with their SDC and pin-edge checks, and those checks on planted faults |
| `make -f scripts/measure.mk clock-table` | the SRAM clock table (doc/clock_table.rst) from the last sign-off run's database |
| `make check-floorplan` | the floorplan and scan checker on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make -f scripts/measure.mk measure` | clock and layout reports on `build/flow/final.odb` |
| `make -f scripts/netlist_checks.mk netlist-checks` | scan shift and reset simulations and their planted faults |
| `make model` | the two Murphi models (outside CI, about six minutes) |

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 to R3, R5, R7 and R8 ran at 8).
`make signoff` took 2 h 8 min at eight threads from a clean checkout of commit ab6248a, 1 h 41 min
from one of commit 24e5ba6 (run R2's flow), and 4 h 45 min in run R7 (3 h 25 min to the GDS). Run R8
reached the GDS in 3 h 54 min, sharing the machine with a trial and a CI run: 75 minutes of detailed
routing and 67 of the repair after routing in two rounds. The project's checks, the sign-off run and
the SRAM clock table take about another hour. On the new machine, run R9 reached detailed placement
in 11 minutes and the end of global routing in 70, then spent 2 h 22 min in detailed routing.
CI (`.ci/run`) runs `make test`, the flow through detailed placement, the floorplan checker and its
planted faults, `signoff run --early`, and the scan shift and reset simulations with their faults on the
placed netlist.
