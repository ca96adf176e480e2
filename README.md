# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R7](runs/routed_r7_small.png)

The picture is the final database of run R7 (cells and macros; its wires are finer than the
picture's pixels): the 14 macros in two rows in the east half, the output register in columns along
the east edge beside its pins, the intake and CRC along the south-west, the staging and output side
in the band between the rows and west of it. `runs/routed_r7.png` is the full-size picture and
`runs/clock_tree_r7.png` the link clock tree above its leaf drivers.

## Targets and measured results

Routed figures come from run R7: `make signoff` at eight threads from a clone that was made of
commit 7ae90a6 and fast-forwarded to commit ce0bf68 while it ran, each time before `make` reached
the files that changed (record runs/routed_r7.rst). The sign-off run is on extracted parasitics at
SS, TT and FF; the clock and layout figures come from the project's clock and layout reports on the
same database. The block is not signed off: `make signoff` ended with `SIGNOFF FAIL dalesman_rxl (not
signed off): 28 passed; failed: routing`, on one M5 spacing violation that the repair after routing
left beside the link trunk. Setup, hold, slew, clocks, DRC, LVS, IR drop and `record` pass. Each miss
stands in `signoff/pending`. With the routing row added there (commit ce0bf68), `signoff run
signoff/dalesman_rxl.toml --record` on R7's results ended `SIGNOFF OPEN dalesman_rxl (not signed off):
27 passed; open: routing` and wrote R7's figures to `runs/signoff.csv`. The R5 column is the run
before (commit 33ddb34, a clean clone).

| target | limit | measured (R7) | R5 | source |
| --- | --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,552 at 3 channels (51,305 at 4) | same | synthesis, runs/trial_synthesis.rst |
| setup, all corners | 0 at sign-off | pass: +4.8 ps at SS, +87.3 ps at TT, +129.6 ps at FF | -11.0 ps at SS, 17 endpoints | sign-off |
| output ports | 400 ps budget | pass (+111.2 ps at SS) | pass (+111.3 ps) | sign-off |
| hold | 0 at every corner | pass in both modes, worst +5.2 ps at FF | +5.2 ps at FF | sign-off |
| slew | 320 ps at SS | pass, no pin over | 15 pins over (386 ps) | sign-off |
| link-clock insertion | at most 350 ps (aim 300) | 345.2 ps at SS, 247.9 ps at FF | 345.0 ps | clock report |
| link-clock skew | at most 80 ps (aim 60) | 74.9 ps at SS | 74.8 ps | clock report |
| port registers | within 30 ps of the mean | 0 of 1,519 beyond (worst +22.7 ps at FF); sign-off port skew 19.4 ps of 40 | same | clock report and sign-off |
| link-clock layers | M5 to M7 above the leaf drivers, M1 to M4 only within 5 um of a pin | 7 of 84 nets beyond, the trunk's M6 run dropping to M4 under the strap columns (74.5 um from a pin) | same | clock report, pending |
| SRAM clock pins | 30 to 70 ps before their input registers | 25.8 to 77.0 ps at SS | same | clock table |
| hold buffers | under 10% of cell area | 3.12% (4,199 cells) | 3.12% | layout report |
| SLVT share | at most 25% of cells | 8.3% of cells, 8.8% of area | 8.2%, 8.8% | layout report |
| outline | 2:1, 52% start | core 216.00 x 108.00 um, 52.0% at floorplan, 58.9% routed | same | layout report |
| global route overflow | none | 0 | 0 | flow |
| routing and DRC | clean | router 0 violations; sign-off drc and lvs pass; sign-off routing finds 1 M5 spacing violation beside the trunk | clean | sign-off, pending |
| static IR drop | at most 3% per rail | passes, 1.57% | 1.57% | sign-off `ir` |
| scan | chains of one domain, at most 1,000 flops, shift clean | 20 chains, longest 712, all shift | same | scan shift simulation |
| reset | no control output unknown after reset | none unknown | same | four-state reset simulation |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | same | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | same | `make test` |

## Release

No release has been made, because the block is not signed off. What stands after run R7:

- Passing in R7's sign-off run (28 groups): function, equivalence, crossings, setup and hold in both
  modes at every corner, input and output budgets, clocks and port skew, slew and capacitance,
  placement, DRC, LVS, IR drop, power, `record`. Only `SIGNOFF PASS` signs the block off.
- Open, with figure and cause (run R7):
  - routing: one M5 spacing violation at (111.6, 43.5) um. The repair after routing routed net
    `_35474_` again (a cell on it was resized) and laid a wire 0.024 um from the link trunk's 0.12 um
    M5 wire, where the kit's spacing table asks 0.072 um and the trunk's rule 0.048 um. Cause: the
    detailed router reads the wire of a net that it keeps at the layer's default width (0.024 um),
    and skips the rule's width stored in it, so neither its report nor `drt::check_drc` saw the
    violation. With the trunk held as a special net with its own shapes, `drt::check_drc` on R7's
    repaired database reports it. Commit 9dbe73a holds the trunk so for the repair's route, and the
    routing row is taken out of `signoff/pending` for run R8, which is to show whether it is gone.
    The trunk's rule asks less than the kit's table on M5, which the main route kept clear of anyway;
  - the link tree's layers: the trunk's M6 run drops to M4 under the supply-strap columns. Minimum
    spacing on M6 keeps it there when the trunk alone is routed again, but the whole flow with it
    (run R6) did not route clean in three hours, so it is not in the flow;
  - SRAM clock leads of 25.8 to 77.0 ps at SS against the specification's 30 to 70 ps;
  - two mutants that the sign-off's bench cannot catch (below).
- The setup and slew misses of R5 are closed by the repair after routing (commits 9794caa to
  0628797, runs/routed_r7.rst): a net over its slew limit on the extraction is split by location,
  a second round repairs on the first round's own extraction, and that round keeps the cells of long
  nets as they are, so those nets keep their wires.
- R7 is not a clean-clone run of one commit: its clone was fast-forwarded while it ran, before
  `make` reached what changed. A release needs `make signoff` and `make handoff` from a clean clone
  of the release commit.
- Hand-off views: `make handoff` builds them from the final database (doc/integration.rst, Views).
  Built from R7's final database and parasitics in R7's clone (33 minutes at four threads, beside
  other work), every view was written, the written SDC timed the block as the project's does in both
  modes at SS and FF (largest difference 0.90 ps against a tolerance of 2.5 ps), and the abstract's
  1,482 signal pins sat on their edges with `VDD` and `VSS` on M9. They are views of a block that is
  not signed off, and `make handoff-faults` was not run on them (it last ran on R3's views).

## Status

Closed in this version:
- specification, interface, integration notes, SRAM clock table and the design review table (doc/),
  with the review of the changed clock plan (rows C1 to C6);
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
  table, each with planted faults that it fails;
- `make signoff` from clean clones (runs R1, R2 and R5, runs/runs.rst), and run R7 on the head's
  flow from a clone fast-forwarded while it ran.

Open, not in `signoff/pending`:
- two mutants that the sign-off's mutant run does not catch: the write enable stuck on at
  `u_ctx_bank0_high` (whose net also drives `u_ctx_bank0_low`), and the write clock inverted at
  `u_ctx_bank1_high`. Neither changes an output, and the sign-off's design check does not accept a
  bench that observes inside the design. `tb/context_port.sh` repeats the twelve runs with a probe
  bound into the SRAM model, which compares every write at the context macros (bank, word, data and
  clock edge) with the writes that the reference model expects; it passes on the RTL and fails on a
  copy of the RTL with either fault planted;
- the SRAM clock leads are 25.8 to 77.0 ps at SS against the specification's window of 30 to 70 ps;
  the clock report prints them as information and fails no item on them, and the tree stage's lead
  passes (up to six) did not hold the routed leads inside the window;
- the densest 20 um window beside the sector pins is 74.7% after global routing (65% was the
  placement target);
- the clock review's rows C1 (leaf drivers sized to one delay), C2 (late port registers), C3 (the
  SRAM buffers' load on the tree) and C6 (chain order in arrival bins);
- `make signoff` from a clean clone of the head: R7 ran the head's flow from a clone that was
  fast-forwarded while it ran (runs/routed_r7.rst), so a clean-clone run of one commit with these
  figures is not yet shown.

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

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 to R3, R5 and R7 ran at 8). `make
signoff` took 2 h 8 min at eight threads from a clean checkout of commit ab6248a, 1 h 41 min from one
of commit 24e5ba6 (run R2's flow), 4 h 18 min from one of commit 33ddb34 (run R5, sharing the machine
with other runs) and 4 h 45 min in run R7 (3 h 25 min to the GDS: 67 minutes of detailed routing and
68 of the repair after routing in two rounds, then the project's checks, the sign-off run and the SRAM
clock table). CI (`.ci/run`) runs `make test`, the flow through detailed placement, the floorplan checker and its
planted faults, `signoff run --early`, and the scan shift and reset simulations with their faults on the
placed netlist.
