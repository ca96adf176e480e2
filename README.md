# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![routed layout, run R2](runs/routed_r2_small.png)

The picture is the routed layout of run R2 (commit 21e2904): the 14 macros in two rows in the east
half, the output register in columns along the east edge beside its pins, the intake and CRC along
the south-west, the staging and output side in the band between the rows and west of it.
`runs/routed_r2.png` is the full-size picture; `runs/routed.png` is run R1's and `runs/placement.png`
the placed one of run P3.

## RTL freeze

The RTL is frozen at commit d348b90; its content equals that of commit f84f3eb, which every run from
P3 on was built from. A later RTL change needs a reason from a report, a review or a failing test.
The outline that the 52% starting utilisation gives is fixed with it: core 216.00 x 108.00 um
(23,328 um2), die 220.32 x 112.32 um (24,746 um2).

## Targets and measured results

Routed figures come from run R2 (RTL f84f3eb, flow 21e2904, `make signoff` from a clean clone at eight
threads) and the whole sign-off run on its results at commit 5dfd2e0, on extracted parasitics at SS,
TT and FF; the clock and layout figures from the project's checks in that `make signoff`; the bench
figures from the same sign-off run. The block is not signed off: the sign-off run ends in SIGNOFF OPEN,
with slack, clocks and electrical open and each miss listed in `signoff/pending` (record:
runs/routed_r2.rst; run R1's in runs/routed_r1.rst).

| target | limit | measured (R2) | R1 | source |
| --- | --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,552 at 3 channels (51,305 at 4) | same | synthesis, runs/trial_synthesis.rst |
| setup, all corners | 0 at sign-off | -30.2 ps at SS (intake CRC terms), 90 endpoints | -170.5 ps, 107 | sign-off, pending |
| output ports | 400 ps budget | pass | -62.0 ps on 10 br_data | sign-off |
| hold | 0 at every corner | -6.2 ps (func FF, 2 endpoints), -47.5 ps (shift SS, from scan_in) | -9.1 ps, -69.3 ps | sign-off, pending |
| slew | 320 ps at SS | 50 pins over, worst 351 ps (scan enable at gate clones) | 351 pins, 511 ps | sign-off, pending |
| link-clock insertion | at most 350 ps (aim 300) | 423.4 ps at SS, 290.1 ps at FF | 425.7 ps | clock report, pending |
| link-clock skew | at most 80 ps (aim 60) | 81.5 ps at SS | 98.1 ps | clock report, pending |
| port registers | within 30 ps of the mean | 31 of 1,519 beyond (sign-off: 3 over 40 ps) | 551 (106) | clock report and sign-off, pending |
| SRAM clock pins | about 50 ps before their input registers | 31.5 to 136.4 ps at SS | -0.9 to 103.8 ps | clock table |
| hold buffers | under 10% of cell area | 3.28% (4,519 cells) | 3.85% | layout report |
| SLVT share | at most 25% of cells | 4.6% of cells, 3.3% of area | 4.5% | layout report |
| outline | 2:1, 52% start | core 216.00 x 108.00 um, 52.0% at floorplan, 59.9% routed | 59.8% | layout report |
| global route overflow | none | 0 | 0 | flow |
| routing and DRC | clean | 0 router violations; sign-off routing, drc, lvs pass | same | sign-off |
| static IR drop | at most 3% per rail | passes | passes | sign-off `ir` |
| scan | chains of one domain, at most 1,000 flops, shift clean | 20 chains, longest 712, all shift | same | scan shift simulation |
| reset | no control output unknown after reset | none unknown | same | four-state reset simulation |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | same | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | same | `make test` |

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
- the whole sign-off run in both modes, recorded in runs/routed_r1.rst, runs/routed_r2.rst and
  runs/signoff.csv;
- `make signoff` from a clean checkout: a clean clone of commit ab6248a at eight threads rebuilt run
  R1 to the GDS, ran the project's checks and the whole sign-off run (SIGNOFF OPEN, `record` passing)
  and exited 0 after 2 h 8 min; a clean clone of commit 24e5ba6 (run R2's flow, unchanged since)
  rebuilt run R2 the same way and exited 0 after 1 h 41 min, SIGNOFF OPEN with `record` passing
  (runs/runs.rst).

Open, each with its figure in `signoff/pending`:
- setup at SS, -30.2 ps: the intake's sector register drives the CRC terms through a single-drive flop
  output and an INVx1; the repair at global routing left 10 ps on its estimate;
- hold at FF on two `br_ready` paths to `br_channel` (-6.2 ps), and hold in shift from the `scan_in`
  ports to the first flop of their chains (-47.5 ps at SS): the shift-mode repair met those on the
  placement estimate, and the routed tree clocks those flops up to 50 ps later;
- slew on the scan enable of 50 clock-gate clones;
- link-clock insertion (423.4 ps), skew (81.5 ps), and `br_valid` and `br_channel`, 44 ps after the
  mean on a leaf of their own.

Open, not in `signoff/pending`:
- two mutants that the bench does not catch: the write clock inverted at `u_ctx_bank1_high`, and the
  write enable stuck on at `u_ctx_bank0_high` (whose net also drives `u_ctx_bank0_low`). Directed
  cases were added (headers that write no context on bank-0 streams, dropped ahead of a stream's first
  full header or squashed behind a bad CRC, then compressed headers read from the SRAM and through
  both bypasses), and both mutants survive them. By reading the RTL, neither can change an output.
  The extra bank-0 writes come only from dropped headers, whose stream is invalid until a full header
  rewrites the word, and from squashed headers, after which an error event clears every valid bit. The
  inverted write clock only moves a write half a cycle earlier, and the one read it changes is of the
  same stream, which the S3 bypass serves. This has not been proved in the repository;
- the densest 20 um window beside the sector pins is 78% after the tree and repair (65% was the
  placement target);
- a repair on the extracted parasitics after routing (for the slack and slew items above) was tried
  once and stopped; it is not in the flow.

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

`FLOW_THREADS` sets the threads of every stage (4 by default; R1 and R2 ran at 8). `make signoff` took 2 h 8 min
at eight threads from a clean checkout of commit ab6248a, and 1 h 52 min for run R2 (commit 21e2904),
about half of it in detailed routing. CI (`.ci/run`) runs `make test`, the flow
through detailed placement, the floorplan checker and its planted faults, `signoff run --early`, and the
scan shift and reset simulations with their faults on the placed netlist.
