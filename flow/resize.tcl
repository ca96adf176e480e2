source flow/load.tcl
load_database 3_2_scan_stitch
read_constraints
check_constraints
file delete $flow_dir/reports/3_3_resize.rpt
estimate_parasitics -placement

# The test inputs are held constant in the functional constraints, so the port buffering
# and the electrical repair would leave their nets alone, and scan enable reaches every
# flop. They are buffered and repaired as switching nets, then held again.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
report_line 3_3_resize.rpt "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps after repair_design"

repair_timing -setup

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 3_3_resize.rpt [string trim $area]
report_line 3_3_resize.rpt "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps after repair_timing"

save_database 3_3_resize
