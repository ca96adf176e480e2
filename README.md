# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R1](runs/routed_small.png)

The picture is the routed layout of run R1 (commit 54c4f9c): the 14 macros in two rows in the east
half, the intake and CRC along the south-west, the staging and output side in the band between the
rows and west of it. `runs/routed.png` is the full-size picture, `runs/placement.png` the placed one
of run P3.

## RTL freeze

The RTL is frozen at commit d348b90; its content equals that of commit f84f3eb, which every run from
P3 on was built from. A later RTL change needs a reason from a report, a review or a failing test.
The outline that the 52% starting utilisation gives is fixed with it: core 216.00 x 108.00 um
(23,328 um2), die 220.32 x 112.32 um (24,746 um2).

## Targets and measured results

Routed figures come from run R1 (RTL f84f3eb, flow 54c4f9c) and its whole sign-off run, on extracted
parasitics at SS, TT and FF; the clock figures from `make -f scripts/measure.mk measure` on that
layout; the bench figures from the same sign-off run. The block is not signed off: the whole sign-off
run at commit cd3e688 ends in SIGNOFF OPEN, with slack, clocks and electrical open and each miss listed in
`signoff/pending` (record: runs/routed_r1.rst).

| target | limit | measured | source |
| --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,552 at 3 channels (51,305 at 4) | R1 synthesis, runs/trial_synthesis.rst |
| setup, all corners | 0 at sign-off | -170.5 ps at SS (br_ready to the output gate), 107 endpoints | R1 sign-off, pending |
| output ports | 400 ps budget | -62.0 ps on 10 br_data outputs | R1 sign-off, pending |
| hold | 0 at every corner | -9.1 ps (func FF), -69.3 ps (shift, from scan_in) | R1 sign-off, pending |
| slew | 320 ps at SS | 351 pins over, worst 511 ps (scan hops) | R1 sign-off, pending |
| link-clock insertion | at most 350 ps (aim 300) | 425.7 ps at SS, 302.0 ps at FF | R1 clock report, pending |
| link-clock skew | at most 80 ps (aim 60) | 98.1 ps at SS | R1 clock report, pending |
| port registers | within 30 ps of the mean | 551 of 1,519 beyond (sign-off: 106 over 40 ps) | R1 clock report and sign-off, pending |
| SRAM clock pins | about 50 ps before their input registers | -0.9 to 103.8 ps at SS | R1 clock table |
| hold buffers | under 10% of cell area | 3.85% (5,289 cells) | R1 layout report |
| SLVT share | at most 25% of cells | 4.5% of cells, 3.1% of area | R1 layout report |
| outline | 2:1, 52% start | core 216.00 x 108.00 um, 52.0% at floorplan, 59.8% routed | R1 |
| global route overflow | none | 0 | R1 |
| routing and DRC | clean | 0 router violations; sign-off routing, drc, lvs pass | R1 sign-off |
| static IR drop | at most 3% per rail | passes | R1 sign-off `ir` |
| scan | chains of one domain, at most 1,000 flops, shift clean | 20 chains, longest 712, all shift | R1 scan shift simulation |
| reset | no control output unknown after reset | none unknown | R1 four-state reset simulation |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `make test` |

## Status

Closed in this version:
- specification, interface, integration notes and the design review table (doc/);
- Murphi models of the replay protocol and of the S1 to S3 pipeline, passing under `make model`
  (about six minutes, outside CI); their findings are in the specification;
- RTL of all six units with `NUM_CHANNELS` = 3, frozen, with the reference model and the twelve-run
  testbench passing with coverage and mutants;
- constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement, clock trees,
  timing repair, routing, fill, extraction and the GDS, all as scripted stages under `make`;
- the project's checks: floorplan checker, clock report (insertion, skew, port registers, SRAM clock
  table), layout report (hold buffers, SLVT share, utilisation, pin sides), scan shift simulation and
  four-state reset simulation, each with planted faults that it fails;
- the whole sign-off run in both modes, recorded in runs/routed_r1.rst and runs/signoff.csv;
- `make signoff` from a clean checkout: a clean clone of commit ab6248a at eight threads rebuilt run
  R1 to the GDS, ran the project's checks and the whole sign-off run (SIGNOFF OPEN, `record` passing)
  and exited 0 after 2 h 8 min (runs/runs.rst).

Open:
- run R2, with the flow of commit 21e2904 (output register at the east edge, gate clones of 64
  registers, a shift-mode hold stage, slew repair after the chain order), is not yet recorded; the
  figures below are still R1's. Its trials are listed in that commit's message.

Open, each with its figure in `signoff/pending`:
- setup at SS: br_ready into the output register's clock gate, which samples its enable about 170 ps
  before the registers; 10 br_data outputs;
- hold in shift from the `scan_in` ports and 33 shift hops at FF in func, and slew on long scan hops:
  the repair after the tree never saw the shift constraints, and nothing repaired slew after the chains
  were put in arrival order;
- link-clock insertion (425.7 ps), skew (98.1 ps) and the port registers behind late gate clones;
- two mutants that the bench does not catch (a write clock inverted at one context macro, and a write
  enable stuck on at another); no stimulus that the specification allows has shown either, and this
  has not been proved;
- the densest 20 um window beside the sector pins is 78% after the tree and repair (65% was the
  placement target).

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
| `make cts`, `make route`, `make final`, `make gds` | clock trees and repair (and hold repair in shift), global and detailed routing, fill and extraction, GDS |
| `make signoff` | every result to the GDS, the project's checks on the final layout, and the whole sign-off run |
| `make check-floorplan` | the floorplan and scan checker on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make -f scripts/measure.mk measure` | clock and layout reports on `build/flow/final.odb` |
| `make -f scripts/netlist_checks.mk netlist-checks` | scan shift and reset simulations and their planted faults |
| `make model` | the two Murphi models (outside CI, about six minutes) |

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 ran at 8). `make signoff` took 2 h 8 min
at eight threads from a clean checkout of commit ab6248a, half of it in detailed routing. CI (`.ci/run`) runs `make test`, the flow
through detailed placement, the floorplan checker and its planted faults, `signoff run --early`, and the
scan shift and reset simulations with their faults on the placed netlist.
