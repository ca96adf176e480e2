=================
Integration notes
=================

Dalesman-RXL sits between one port's link PHY and the on-die network bridge. The accelerator has eight
such ports, each with its own instance. The interface specification gives every port and register.
This note gives what the chip needs to place the block, feed its supplies, balance its clocks and time
its ports. Figures measured on a layout come from run R24 and the sign-off run of its ``make signoff``,
except where a table names another run.

Outline and pins
================

The block is a rectangle of 220.32 x 112.32 um (24,746 um2) with its long edges north and south. The
core is 216.00 x 108.00 um, inset 2.16 um on every side. Coordinates below are from the lower-left
corner of the outline. The 14 SRAM macros fill the east half of the core in two rows, from x = 114.21
to 202.92 um, flush with the north and south core edges. Signals are
routed on M2 to M7, and the supply grid uses M8 over the macros and M9 across the whole core.

Every signal pin is 0.024 um wide and 0.2 um deep, on M5 on the north and south edges and on M4 on the
east and west edges. The positions are pin centres, from run R5's final database (the same as run R3's).
Later runs placed their pins by the same floorplan step from the same inputs. Their positions were not
read again, and their pin-side checks passed on the same 1,484 pins (1,482 signal pins and the two
supply pins).

===== =================================================================== ===== =====================
edge  ports                                                               layer position (um)
===== =================================================================== ===== =====================
south ``clk_link``                                                        M5    x = 1.116
south ``rst_link_n``                                                      M5    x = 1.356
south ``phy_data[639:0]``, bit 0 at the west end                          M5    x = 2.076 to 109.740
south ``phy_sof``, ``phy_valid``                                          M5    x = 109.884, 110.076
east  ``br_data[639:0]``, bit 0 at the south end                          M4    y = 1.068 to 111.228
east  ``br_valid``, ``br_ready``, ``br_channel[1:0]``, ``br_credit[2:0]`` M4    y = 55.644 to 56.652
north ``clk_fabric``                                                      M5    x = 3.420
north ``ahb_*``                                                           M5    x = 3.900 to 43.836
north ``tx_*``                                                            M5    x = 55.500 to 105.324
west  ``scan_in[19:0]``, ``scan_out[19:0]``                               M4    y = 2.316 to 110.028
west  ``scan_en``, ``test_mode``                                          M4    y = 54.828, 57.468
===== =================================================================== ===== =====================

The south pins lie on y = 0.1 um, the north pins on y = 112.22 um, the east pins on x = 220.22 um and
the west pins on x = 0.1 um. The bridge control pins sit inside the ``br_data`` column, between bits
319 and 320. The PHY abuts the south edge, so its outputs must line up with ``phy_data`` in this order.

Power
=====

The supply pins are the M9 straps, which run the core height in pairs, two pairs on each 13.392 um
macro column pitch. The cells' followpin rails on M1 and M2 and the macros' M4 supply bars reach them
through via stacks, and M8 runs only over the macros.

======= ============================================ =========== ==========================
net     M9 pin shapes                                width (um)  extent (um)
======= ============================================ =========== ==========================
VDD     32 straps                                    0.8         x = 4.86 to 214.01,
                                                                 y = 2.15 to 110.17
VSS     33 straps                                    0.8         x = 3.46 to 217.73,
                                                                 y = 2.12 to 110.20
VSS     12 short pieces over the macro rows, beside  0.1 to 0.2  x = 126.4 to 193.4,
        the straps                                               34.1 long
======= ============================================ =========== ==========================

The sign-off's static IR-drop analysis holds every pin shape at the ideal supply and takes the power
of the bench's workload run at TT (0.7 V), 162.4 mW, in which each SRAM carries its Liberty power plus
the 1.5 mW that the specification assumes. On run R24 it gave the same figures as on runs R3, R5, R7,
R8 and R11:

======= ================ =================================================== =======
rail    static drop      worst point                                         limit
======= ================ =================================================== =======
VDD     1.42% (9.9 mV)   ``u_queue.u_queue_memory.u_queue_payload3.u_macro`` 3%
                         at (145.2, 93.5) um
VSS     1.57% (11.0 mV)  ``u_queue.u_queue_memory.u_queue_payload3.u_macro`` 3%
                         at (145.2, 93.1) um
======= ================ =================================================== =======

The parent's grid must reach every strap, and its own drop to the straps adds to these figures, so the
3% limit is shared between the two levels.

Clocks and resets
=================

``clk_link`` comes from the PHY at 1.25 GHz and enters at the south-west corner beside the PHY pins.
``clk_fabric`` is the fabric's 500 MHz clock, asynchronous to it, and enters in the north-west. Both
clocks must run while either reset is released.

================ ==================== ================================= ==============================================
reset            minimum length       release                           first transfer accepted
================ ==================== ================================= ==============================================
``rst_link_n``   4 ``clk_link``       asynchronous, synchronised        a sector or ``br_credit`` pulse in the first
                 cycles               inside                            cycle in which ``tx_rx_ready`` is high
``ahb_hresetn``  2 ``clk_fabric``     in step with ``clk_fabric``       an AHB address phase at the first ``clk_fabric``
                 cycles               (the AHB bus reset)               edge at which ``ahb_hresetn`` is high
================ ==================== ================================= ==============================================

A link reset must come with a restart of the link layer at both ends and a flush of the bridge's
channel buffers for this port. Sequence numbers restart at 0, the far transmitter's credit pools start
full, and the bridge's credits start at ``BRIDGE_CREDITS``. After the release the link domain fetches
its configuration from the fabric domain and raises ``tx_rx_ready``. Counting ``clk_link`` edges from
the first one after ``rst_link_n`` rises, ``tx_rx_ready`` is high from edge 11 to 14, by the phase of
``clk_fabric`` (up to edge 16 when a synchroniser resolves late), provided ``ahb_hresetn`` is high. The
link layer must not start the far transmitter before that. While the link domain is in reset or waiting
for its configuration, ``phy_valid`` and ``br_credit`` are ignored, ``br_valid`` and every ``tx_*``
valid and request output are low, and AHB accesses to link-domain registers end with ERROR.

A fabric reset alone returns the configuration registers to their defaults and abandons any register
read in progress. The link domain keeps its loaded configuration and its traffic.

Clock latency at the ports
==========================

The parent's registers at the block's ports should be clocked at the mean clock arrival of the block's
own port registers. That arrival, measured on run R24 with the sign-off's extracted parasitics and the
functional constraints, is given below. Each arrival lies midway between the early and the late
arrival with the 5% derates, which is how the sign-off and the port budgets count it. The late arrival
is about 7.9% higher (280.0 ps for the link port registers at SS). The cells are timed by the kit's SS,
TT and FF libraries. No SRAM is on a clock path.

=============== ============================= ================ ================ ================
clock           registers                     SS (ps)          TT (ps)          FF (ps)
=============== ============================= ================ ================ ================
``clk_link``    1,394 port registers, mean    259.6            211.4            186.2
``clk_link``    1,394 port registers, range   235.1 to 276.4   188.9 to 227.1   164.5 to 201.6
``clk_link``    all 13,528 registers, mean    256.9            208.3            182.7
``clk_fabric``  125 port registers, mean      154.2            120.0            103.0
``clk_fabric``  125 port registers, range     150.4 to 158.3   116.1 to 124.3   98.8 to 107.6
``clk_fabric``  all 203 registers, mean       157.9            122.2            104.1
=============== ============================= ================ ================ ================

The port budgets themselves are in the interface specification (Port timing). The port registers
are the flops fed from a port with a budget, or reaching one, through logic alone.
The figures come from ``make -f scripts/measure.mk clock-table`` (its ``port_latency`` lines), which
reads the same database and parasitics as the sign-off run. The sign-off's own mean arrival over all
registers is the same at each corner for ``clk_link`` (256.9, 208.3 and 182.7 ps); for ``clk_fabric`` it
is 157.9, 122.2 and 104.4 ps. The SRAM clock
pins, their leads and the slack on each side of every macro are in the SRAM clock table.

Test
====

The block has 20 scan chains of at most 712 flip-flops, each in one clock domain: chain 0 on
``clk_fabric`` and chains 1 to 19 on ``clk_link``. Their ports (``scan_in[19:0]``, ``scan_out[19:0]``,
``scan_en`` and ``test_mode``) are on the west edge. Shift runs with both clocks at 10 ns (100 MHz) and
``scan_en`` and ``test_mode`` held high. ``test_mode`` holds the link reset synchroniser's output
inactive, and ``scan_en`` opens every clock gate. In functional use all four test inputs must be tied
low. The chains are stitched by the layout, so their order is that of the routed netlist.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final database and the parasitics
that the flow extracted from it. The views of Release 1.0 were built from run R11's final database;
the views described here were built from run R24's.

==================================== ===============================================================
view                                 contents and what it rests on
==================================== ===============================================================
``dalesman_rxl.gds``                 streamed from the final database over the kit's cell layouts;
                                     filler cells on every free site, no metal fill (neither the flow
                                     nor the kit has a fill step); the 14 ``fakeregfile_128x64`` cells
                                     (8.36 x 33.60 um) are empty, since the kit has no layout for them
``dalesman_rxl.lef``                 abstract with every signal pin, M1 to M9 blocked over the whole
                                     outline, and ``VDD`` and ``VSS`` as pins on the M9 straps
``dalesman_rxl.v``                   routed netlist without physical cells
``dalesman_rxl_physical.v``          routed netlist with filler and tap cells and supply connections
``dalesman_rxl_{SS,TT,FF}.spef``     copies of one extraction, made with the kit's single rule set
``dalesman_rxl_{func,shift}.sdc``    the project's constraints as the timer wrote them with the clock
                                     tree built and all three corners loaded; every port budget counts
                                     from one register near the mean arrival at all corners
``dalesman_rxl_<mode>_<corner>.lib`` timing views for ``func`` and ``shift`` at SS, TT and FF
==================================== ===============================================================

The written SDC is checked against the project's at SS and FF in both modes. The worst endpoints of
each clock and check, and the arrival and slack at every port, agree within 2.5 ps (1.612 ps on run
R24, 1.627 ps on R11), the difference that the single
reference register of the written file makes. The Liberty views are written from that SDC without the
port drivers, because ``write_timing_model`` counts a clock port's driving cell into every arc. The
timer leaves the on-chip-variation derates and the clock uncertainty out of the views, so their setup
and hold values are nominal, and the parent must apply its own. On run R2's views the nominal figure
at ``phy_valid`` was 22 to 27 ps smaller than the derated timing at SS, which was not measured again.
No arc of the views passes through an SRAM. The SRAM's timing rests on its typical-only model with a
10% derate, so the setup and hold of paths through an SRAM are estimates at SS and FF, and so are the
power and the IR drop, which add the 1.5 mW per macro that the specification assumes.

Open items as of run R24
========================

Run R24's ``make signoff`` ended with ``SIGNOFF PASS``. Setup, hold and slew pass at every corner in
both modes (setup +7.6 ps at SS, hold +5.7 ps at FF). The project's clock report fails its item on
the link tree's layers, which stays pending. These items are open.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - item
     - figure (run R24)
     - what it means to the parent
   * - link-clock layers
     - 6 of 178 tree nets have M1 to M4 wire beyond 5 um of a pin, farthest 70.2 um
     - None. Insertion (301.4 ps at SS, limit 350) and skew (51.1 ps, limit 80) pass.
   * - SRAM clock lead
     - 14.6 to 73.1 ps at SS, against a window of 30 to 70 ps
     - None. The SRAM clock table gives the slack on each side; the worst is 31.6 ps of setup from
       a read and 8.5 ps of hold into a write.
   * - setup margin
     - +7.6 ps at SS, against the +8.2 ps of release 1.0
     - The parent's budgets at the ports are unchanged; the margin is inside the block.
   * - surviving mutants
     - 2 of 30, in the context write clock and write enable
     - None. Neither changes an output, and the project's context-port check catches both.
   * - cell density beside the sector pins
     - 73.0% in the densest 20 um window after global routing (65% was the placement target)
     - None.
