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

======= ===== =========== ============ =========== ================ ============ ==========
run     stage WNS link ps TNS link ns  WNS fab ps  hold (ideal) ps  densest 20um cells
======= ===== =========== ============ =========== ================ ============ ==========
P1      place -594.4      -554.4       161.5       39.6             not measured 51,305
P2      place -21.1       -0.245       204.0       26.7             69.1%        46,457
======= ===== =========== ============ =========== ================ ============ ==========
