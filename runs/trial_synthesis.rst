=================================
Trial synthesis and channel count
=================================

The design was synthesised by the flow's synthesis stage (Yosys, slow corner, LVT first, no stock
adder map) at each allowed channel count, from the RTL of commit 64d1907's parent with the message
queue as it stood in the working tree at 17:20. Cell counts include the 14 macros and the clock gates.

=================== ======== ======== ===================
``NUM_CHANNELS``    cells    flops    cell area (um2)
=================== ======== ======== ===================
3                   45,693   13,702   11,197
4                   51,305   16,425   12,358
5                   57,691   19,151   13,551
6                   63,809   21,874   14,725
=================== ======== ======== ===================

Each channel adds about 2,700 flops (four staging slots of 640 bits and their control) and about 5,600
cells in all. Three channels come nearest the planned 48,000 cells (2,307 under, against 3,305 over at
four), so the top's default is 3 from commit 64d1907. The first synthesis of the whole design, at the
planned four channels and before the queue's timing rework, gave 45,927 cells and 12,439 flops; that
netlist lacked part of the queue manager then under way and is not comparable.

With three channels, one stream has 16 reserved and 80 shared credits by default, 96 in all, which
covers the credit round trip of the workload run (about 13 cycles inside the block and at least 40 on
the return path). At six channels the defaults would give 48, too few for one message per cycle on one
stream.

Synthesis of the placed design (commit 7a8fb62) gave 46,457 cells, 13,729 flops plus the two
asynchronous flops of the reset synchroniser, 19 clock gates and 14 macros.
