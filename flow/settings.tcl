# outline
set core_utilisation 0.52
set core_aspect 2.0
# core height and die margin step in 2.16 um, a whole number of rows (0.27) and of M4 tracks
# (0.048), so that macros flush with either core edge keep their M4 pins on track
set core_step 2.16
set die_margin 2.16
set utilisation_tolerance 0.02

# macros
set macro_master fakeregfile_128x64
set context_pattern *ctx*
set queue_pattern *queue*
set macros_per_row 7
set macro_orientations {R0 MY}
set macro_halo 1.0
set macro_channel 4.0
set east_margin_min 6.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_width 0.024
set pin_depth 0.2
set pin_corner_keepout 1.0
set ahb_span {0.01 0.20}
set tx_span {0.25 0.48}

# power grid
# M8 pairs over the macros sit on the macro's M4 supply bars (VDD at 0.432 + 0.768 k, VSS at
# 0.048 + 0.768 k from its origin), VDD on bar 0 and VSS on bar 3 of every eight
set m8_width 0.4
set m8_spacing 1.52
set m8_pitch 6.144
set m8_offset 0.232
set m9_width 0.8
set m9_inset 1.5
set m9_channel_spacing 0.6
set cut_pitch 0.114
# The stacks' M5 to M6 via as the kit's VIA56, without pdngen's 0.054 um M6 pad (trial T9 in Runs:
# detailed routing clean in 9 passes against R9's 43, IR drop unchanged). Run R10 is the first
# whole run with it; 0 gives the generated via back.
set pdn_stack_via56 1

# global placement
# The target is the uniform density (cell area over free area, 0.51) plus one point, and the
# run goes on to 5% overflow. Global placement still packs the intake beside the sector pins
# to about 60%, and port buffering and repair add 2 points there. At 3 points over uniform
# and 10% overflow that window reached 65%.
set place_density_margin 0.01
set place_overflow 0.05
# Legalisation may move a cell 40 um up or down, so that one left in a pin channel can leave
# it past the end of the macro (33.6 um).
set legalise_displacement {27 40}
set density_window 20.0
set density_window_step 5.0
set density_window_limit 0.65

# the output register's cells, kept between the macros and the bridge pins on the east edge
set output_register_pattern {u_queue.u_output_arbiter.br_*}
set output_register_columns 4
set output_register_column_pitch 1.6
set output_ready_port br_ready
set output_gate_enable u_queue.u_output_arbiter.u_output_gate.u_icg/ENA

# scan
set scan_chain_count 20
set scan_chain_limit 1000
set scan_chains_fabric {0}
set scan_chains_link {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set sync_pattern *u_sync*

# routing layers
set signal_layer_min M2
set signal_layer_max M7
set supply_layers {M8 M9}

# clock tree
# Clock wires are estimated on M5, where they are routed; the platform's default estimate is
# about three times M5's resistance.
set clock_link_port clk_link
set clock_fabric_port clk_fabric
set clock_input_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_routing_layers M5-M7
set clock_trunk_rule clock_trunk
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Leaf drivers take at most 32 registers within 24 um; clusters of 64 spread up to 63 um and
# their gates took 23 to 90 ps. The tree's buffers are SLVT, because in LVT the tree reached
# 368 to 430 ps at this stage on R2's placement, and 327 to 384 ps in SLVT.
# The tree builder groups the leaf drivers in clusters of up to 20 within the diameter below.
# On run R10's placement the latest registers hung below a 60 um cluster whose buffer took 52 ps
# to its farthest leaf driver; at the clock-tree stage 60 um gave 288.6 to 369.1 ps at SS (mean
# 343.2), 40 um 301.7 to 358.1 ps (mean 334.9) and 30 um 320.7 to 367.4 ps (mean 346.0, one
# level more). Run R11 is the first whole run with 40 um.
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
# The link distribution (link_tree.tcl): a root at the core's centre, then levels of boxes, each
# cut in four, with a buffer per box at the centre of its leaf drivers, and clusters of leaf
# drivers under each last-level box. Balancing passes step a buffer through link_tree_sizes.
set link_tree_root_buffer BUFx24_ASAP7_75t_SL
set link_tree_level_buffers {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set link_tree_cluster_buffer BUFx12_ASAP7_75t_SL
set link_tree_cluster_sinks 16
set link_tree_cluster_span 24.0
set link_tree_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set link_tree_gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set link_tree_box_clusters 10
set link_tree_beside_parent {1}
set link_tree_balance_kinds {clusters leaves}
set link_tree_balance_passes 4
set link_tree_rebalance_kinds {clusters}
set link_tree_rebalance_passes 2
set link_tree_balance_tolerance 3.0
set link_tree_skew_aim 45.0
# The tree stage stops the run when its latest link register, plus the offset from its estimate
# to the extraction at SS, passes the bound (320 ps, release 1.1's margin under the 350 ps limit).
# The offset is the smaller of the two measured with the builder's tree: R11 -25.6 ps (358.1 at
# the tree, 332.5 extracted) and release 1.0's rebuild -16.6 ps (366.8, 350.2).
# The link insertion budget by segment (specification, Clocks), at SS and at FF, printed beside
# the measured figures by the clock report: input (port and input buffer), trunk (its wire and the
# root buffer), distribution (root to the leaf drivers' inputs) and leaf (leaf driver and wire).
set clock_segment_budgets {
  slow {input 50 trunk 70 distribution 140 leaf 40}
  fast {input 35 trunk 50 distribution 100 leaf 28}
}
set clock_insertion_stop 320.0
set clock_estimate_offset -16.6
set leaf_sinks_max 32
set leaf_span_max 24.0
set leaf_gate_master ICGx4_ASAP7_75t_SL
set leaf_buffer_master BUFx6f_ASAP7_75t_SL
set macro_clock_pins {rclk wclk}
set sram_clock_lead 50.0
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set sram_branch_buffer BUFx24_ASAP7_75t_SL
set sram_lead_window {30.0 70.0}
set sram_delay_buffer BUFx4_ASAP7_75t_SL
set sram_delay_passes 3
set sram_hang_passes 6
set sram_hang_tolerance 10.0
set sram_buffer_offset 2.0
set sram_buffer_delay 30.0
set clock_wire_delay_per_um 0.2

# repair after the tree
set setup_margin 10.0
# Hold was repaired to 10 ps on the estimates in run R1, and 33 shift hops then missed by up
# to 9 ps at FF on the extracted parasitics. A margin of 20 ps after the tree took 12,349 hold
# buffers (4,735 at 10), so the wider margin is kept for the repair at global routing, whose
# estimate is nearer the extracted one.
set hold_margin 10.0
# At global routing the margins cover the spread of extraction over the corrected estimate on
# run R2's nets: setup 29 ps at the 5th percentile of near-critical endpoints and 38 ps on the
# worst path, hold 16 ps on br_ready, slew 1.64 times at the 95th percentile, capacitance 1.22.
set route_setup_margin 35.0
set route_hold_margin 15.0
set route_slew_margin 40
set route_cap_margin 25
# Slew and capacitance are repaired with margins in percent, since 351 pins that met the limit
# on the global-route estimate were over it on the extracted parasitics in run R1.
set slew_margin 20
set cap_margin 10
# The repair's cap counts cells, while the target is under 10% of cell area: one run needed
# 5,800 hold buffers, 3.6% of the area, and stopped at a cap of 10% of the cells.
set hold_buffer_percent 25

# routing
# East-west wiring funnels over the west ends of the macro rows, where the macros block M4 and
# leave M6 as the only horizontal layer. At 0.25 on every layer M4 and M6 overflowed there by
# 4,500 gcells, with 3.5% of M7 in use. M4 and M6 keep nearly every track, and M2 keeps some
# room for pin access beside its rails.
set routing_adjustment 0.15
set routing_adjustment_layers {M2 0.3 M4 0.05 M6 0.05}
set route_end_iteration 64

# link port registers
set link_input_ports {phy_data[*] phy_valid phy_sof br_ready br_credit[*]}
set link_output_ports {br_valid br_data[*] br_channel[*] tx_*}
set port_register_window 25.0
set port_register_passes 4
set port_register_buffer BUFx4_ASAP7_75t_SL

# post-route repair
# This repair reads the extracted parasitics that sign-off reads, so its margins only cover
# the nets that are routed again and the new buffers, whose wires it cannot see yet. On run
# R2 a slew margin of 10% left the new scan-enable buffers at up to 610 ps after the route.
# Slew and capacitance are repaired only when the extraction shows a violation (see eco.tcl).
# The setup margin covers the target of +8.2 ps at SS (release 1.0's figure, which release 1.1
# keeps) plus what a round loses to its own route: with 5 ps, run R13's first round read +5.3 ps
# before its route and +3.3 ps after; trial E12 with 12 ps read +9.3 ps before and +4.7 ps after
# in round 1, and +12.1 ps before the route of round 2.
set eco_setup_margin 12.0
set eco_hold_margin 5.0
set eco_slew_margin 25
set eco_cap_margin 10
# the buffer that takes the far loads of a net split by location (eco.tcl)
set eco_split_buffer BUFx6f_ASAP7_75t_SL
# setup slack at SS that the repair after routing works toward: release 1.0's +8.2 ps, which
# release 1.1 keeps. A round is judged with SS setup counted below it, and a kept round short of
# it goes on to the next round (eco.tcl).
set eco_setup_target 8.2
# link registers more than this (ps) before the latest on the extraction move onto a buffer from
# their leaf in the repair after routing (eco.tcl); release 1.1 asks a skew of at most 60 ps
set eco_skew_target 52.0
# rounds of the repair after routing, each routed and extracted (eco.tcl)
set eco_rounds 2
# in every round, cells on nets whose pins span more than this (um) keep their masters
set eco_long_net 30.0
