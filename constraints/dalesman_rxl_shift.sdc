# clocks
create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the tester holds scan enable and test mode high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has only a typical view, so it carries twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set link [at_mean_arrival clk_link]
set fabric [at_mean_arrival clk_fabric]

# phy sector input
set phy_inputs [get_ports {phy_data[*] phy_valid phy_sof}]
set_input_delay {*}$link -max 280 $phy_inputs
set_input_delay {*}$link -min 0 $phy_inputs

# bridge
set bridge_inputs [get_ports {br_ready br_credit[*]}]
set bridge_outputs [get_ports {br_valid br_data[*] br_channel[*]}]
set_input_delay {*}$link -max 400 $bridge_inputs
set_input_delay {*}$link -min 0 $bridge_inputs
set_output_delay {*}$link -max 400 $bridge_outputs
set_output_delay {*}$link -min 0 $bridge_outputs

# transmit side
set_output_delay {*}$link -max 360 [get_ports tx_*]
set_output_delay {*}$link -min 0 [get_ports tx_*]

# register port
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# link reset
# rst_link_n is asserted asynchronously and only reaches the reset synchroniser, so its
# recovery path is bounded to one link period and its removal check is left to the synchroniser
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# clock domain crossings
# every path between the clocks ends in a two-flop synchroniser or in a register that samples
# handshake data held stable, so each is bounded to one link period, datapath only
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fabric]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_link]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_link]

# scan chains: chain 0 holds the register port's flops, chains 1 to 19 the link domain's
set link_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set link_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$link -max 3000 $link_scan_in
set_input_delay {*}$link -min 0 $link_scan_in
set_output_delay {*}$link -max 3000 $link_scan_out
set_output_delay {*}$link -min 0 $link_scan_out

set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
