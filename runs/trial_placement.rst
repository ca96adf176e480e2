===============
Trial placement
===============

The placed design is judged at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty, scan flops and
clock gates in, and ideal clocks (no tree yet). The goal of this stage is a clk_link WNS no worse than
-40 ps and a clk_fabric WNS no worse than -100 ps, with the floorplan checker clean.

Run P1: four channels, first queue manager
==========================================

The first full placement (four channels, the queue manager's first version, outline 228.96 x 114.48 um)
ended with::

    clk_link   setup WNS -594.4 ps, TNS -554387.8 ps
    clk_fabric setup WNS 161.5 ps, TNS 0.0 ps

The worst paths ran from the free list's speculative read pointer through the 128:1 read of the free
list and the entry's pool bit to the queue macros' write address, all in S3, and from ``br_ready``
through the bridge credit counters. Both are long by construction, not by placement. The queue was
reworked (commit fda0f87): the entries at both free-list read pointers are held in flops, so the S3
allocation starts from a register; the pool bit travels with the list link; and the late signals
(``flit_commit``, ``flit_rollback``, ``br_ready``, ``br_credit``) only select, never feed an adder or a
wide enable. The channel count went to three at the same time (see the trial synthesis record).

Run P2: three channels, reworked queue
======================================

RTL 7a8fb62, 46,457 cells, core 216 x 108 um, global placement density 0.54. Repair lowered the worst
slack from -587 ps (after repair_design) to 0.1 ps, and detailed placement left::

    clk_link   setup WNS -21.1 ps, TNS -244.8 ps, 66 failing endpoints
    clk_fabric setup WNS 204.0 ps, TNS 0.0 ps, 0 failing endpoints
    hold WNS 26.7 ps with ideal clocks

    -21.1   7  u_staging.reserved[*] -> u_queue_manager.head[*]
     -8.5  17  u_staging.pop_slot[*] -> u_output_arbiter.br_data[*]
     -7.3  13  u_output_arbiter.bridge_credit[*] -> u_output_arbiter.br_data[*]

Both timing goals are met. The floorplan checker reported two misses::

    FAIL pin_channels    163 cells not wired to a macro, first _53164_
    FAIL window_density  densest 20 um window 69.1% at (142.2, 52.2), limit 65%

The band between the macro rows fills up in repair: global placement left its densest window at
61.3%, and the buffer trees that repair adds to the staging select (each ``pop_slot`` register drives
640 bits through about eight buffers) and to the bridge credit path land in the band. The soft
blockages over the macro pin channels do not stop repair and legalisation from using them.

Run P3: pins pulling in global placement, hard channel blockages
================================================================

RTL f84f3eb, flow cf4b4a1. Global placement had run with ``-skip_io``, which in this OpenROAD version
also turns off timing-driven mode and the initial placement, so no pin pulled on anything. Five of the
ten 64-bit groups of every channel's staging, and their ``br_data`` flops, had landed 100 to 150 um west
of their macros and of the ``br_data`` pins, and repair strung about 2,700 buffers across the band on
those nets. Global placement now runs without ``-skip_io`` (the pins are placed at floorplan), with
the density target at the uniform density plus one point (0.52) and 5% overflow. The pin channels are
under hard blockages through global placement, repair and detailed placement; the clock-tree stage
will lift them for the macro inputs' hold buffers. The checker's channel rule was made stricter at the
same time: only buffers and ties on a macro pin's net may stand in a channel. No fence and no RTL
change was needed: with the pins pulling, the band's windows are 52 to 56%, and the staging select
has a three-level buffer tree with 180 ps to spare. The whole flow took 10 minutes at four threads,
against 25 before, because repair fell from 12 minutes to under one::

    clk_link   setup WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints
    clk_fabric setup WNS 267.2 ps, TNS 0.0 ps, 0 failing endpoints
    hold WNS 25.0 ps with ideal clocks
    PASS pin_channels           0 cells in the 4.0 um channels, all buffers or ties on macro pins
    PASS window_density         densest 20 um window 63.0% at (62.2, 2.2), limit 65%
    check_floorplan: all items pass

The worst link path is now the context loop (context SRAM read data to the S2 context register,
+1.2 ps); the worst output port, ``br_data[317]``, has +10.3 ps with ideal clocks, since half of the
output register's bit groups sit 90 to 140 um from their pins. That port and the densest window, now
beside the sector pins with two points of margin, are the first things to watch after the clock tree.

======= ===== =========== ============ =========== ================ ============ ==========
run     stage WNS link ps TNS link ns  WNS fab ps  hold (ideal) ps  densest 20um cells
======= ===== =========== ============ =========== ================ ============ ==========
P1      place -594.4      -554.4       161.5       39.6             not measured 51,305
P2      place -21.1       -0.245       204.0       26.7             69.1%        46,457
P3      place 1.2         0            267.2       25.0             63.0%        46,566
======= ===== =========== ============ =========== ================ ============ ==========
