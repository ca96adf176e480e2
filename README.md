# Dalesman-RXL

Dalesman-RXL is the receive flit unpacker with header decompression for one 800 Gb/s scale-up link
port. It takes one 80-byte sector per 1.25 GHz link cycle from the PHY, checks each 640-byte flit's
CRC-32 and sequence number, rebuilds compressed message headers from per-stream context, holds a
flit's messages in a shared 128-entry queue until its CRC passes, and delivers them to the network
bridge over a 640-bit valid/ready interface with per-channel credits. A 32-bit AHB-Lite port on the
fabric clock holds configuration, counters and status. It is one flat ASAP7 block of about 46,500
cells and 14 SRAM macros (`fakeregfile_128x64`), with three bridge channels.

![placed layout, run P3](runs/placement_small.png)

The picture is the detailed placement of run P3 (commit f84f3eb): the 14 macros in two rows in the
east half, the intake and CRC along the south-west, the staging and output side in the band between
the rows and west of it.

## Targets and measured results

Figures of the placed design come from run P3 (RTL f84f3eb, flow cf4b4a1), at SS with 5% OCV and the
uncertainties, with ideal clocks; the bench figures from `make test` at commit 354322a. Nothing is
signed off: the clock tree, routing, GDS and the whole sign-off run are still open.

| target | limit | measured | source |
| --- | --- | --- | --- |
| sustained headers per cycle | at least 1.0 | 1.000 | bench `workload` run |
| first message latency | at most 9 cycles | 8 | bench `latency` run |
| cells (estimate) | about 48,000, channels 3 to 6 | 46,566 at 3 channels (51,305 at 4) | synthesis, runs/trial_synthesis.rst |
| clk_link setup, placed | no worse than -40 ps at this stage; 0 at sign-off | +1.2 ps | P3 |
| clk_fabric setup, placed | no worse than -100 ps at this stage; 0 at sign-off | +267.2 ps | P3 |
| hold, placed | 0 at SS and FF at sign-off | +25.0 ps (SS, ideal clocks) | P3 |
| outline | 2:1, 52% start | core 216.00 x 108.00 um, 52.9% | P3 floorplan |
| densest 20 um window | at most 65% | 63.0% | P3 |
| pin edges | as assigned | 1,484 pins on their edges | floorplan checker, P3 |
| scan | chains of one domain, at most 1,000 flops | 20 chains, longest 712 | floorplan checker, P3 |
| SLVT share | at most 25% of cells | not measured after placement | open |
| link-clock insertion, skew | at most 350 ps, 80 ps | not built yet | open |
| hold buffers | under 10% of cell area | not built yet | open |
| static IR drop | at most 3% per rail | not run | open |
| coverage | 90% lines and branches | 99.7% lines, 98.3% branches | `make test` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `make test` |

## Status

Closed in this version:
- specification, interface, integration notes and the design review table (doc/);
- Murphi models of the replay protocol and of the S1 to S3 pipeline, passing under `make model`
  (about six minutes, outside CI); their findings are in the specification;
- RTL of all six units with `NUM_CHANNELS` = 3, the reference model and the twelve-run testbench,
  passing with coverage and mutants;
- constraints for `func` and `shift`, synthesis, floorplan, power grid, scan swap and stitching,
  placement and the floorplan checker, with placed timing inside the trial goal and the early
  sign-off run passing on the placed database.

Open:
- clock trees, routing, fill, GDS, the whole sign-off run in both modes, and the project's own scripts
  for the clock table, insertion and skew, SLVT share, hold-buffer area, scan shift simulation and the
  four-state reset simulation;
- RTL freeze and the fixed outline;
- two mutants that the bench does not catch (a write clock inverted at one context macro, and a write
  enable stuck on at another); no stimulus that the specification allows has shown either, and this
  has not been proved;
- the output register is not against the east edge: half of the `br_data` bit groups sit 90 to 140 um
  from their pins, and the worst output port has +10.3 ps with ideal clocks;
- the densest 20 um window (63.0%, beside the sector pins) leaves two points of margin.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `dalesman_rxl` is the top |
| `sim/` | behavioural models of the SRAM macro and of the clock gate cell |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the replay protocol and of the S1 to S3 pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages from floorplan to detailed placement |
| `scripts/` | floorplan and scan checker, density and layout-picture scripts |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), which is the sign-off: only
`SIGNOFF PASS` signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator and OpenSTA, and, for `make model` only, the
Debian package `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/dalesman_rxl.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching, repair, detailed placement, timing |
| `make check-floorplan` | the floorplan and scan checker on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (outside CI, about six minutes) |

CI (`.ci/run`) runs `make test`, the flow through global placement and scan stitching, the checker on
that database, the checker's planted faults, and `signoff run --early`.
