set flow_corners {slow fast}
source flow/load.tcl
load_database 5_1_global_route
set ::clock_tree_built 1
read_constraints
file delete $flow_dir/reports/5_2_detail_route.rpt
source flow/slack.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_routing_layers
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
save_database 5_2_detail_route

set handle [open $flow_dir/reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
report_line 5_2_detail_route.rpt "routing violations: $violations"
set antennas [check_antennas -report_file $flow_dir/reports/5_2_antennas.txt]
report_line 5_2_detail_route.rpt "nets with antenna violations: $antennas"
if {$violations || $antennas} {
  error "detailed routing left $violations violations and $antennas antenna nets, see $flow_dir/reports"
}
