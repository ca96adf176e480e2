set flow_corners {slow fast}
source flow/load.tcl
load_database 4_1_cts
set ::clock_tree_built 1
# Parasitics are estimated before the constraints are read, since the port budgets count from
# the register nearest the mean clock arrival when the constraints are read; read on a tree
# without wires, that register arrived 36 ps after the mean once the wires were estimated.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
check_constraints
file delete $flow_dir/reports/4_2_cts_repair.rpt
set block [ord::get_db_block]

source flow/slack.tcl

estimate_parasitics -placement
slack_line 4_2_cts_repair.rpt "after the tree"

# The test inputs are freed for the repair, so that the shift paths, which the functional
# constraints hold still, get their hold buffers too. Shift runs on the same trees.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
slack_line 4_2_cts_repair.rpt "test inputs free"

# The chains put in order of clock arrival make new hops between leaves, and the scan enable
# now reaches the gate clones; nothing repaired slew after that in run R1, which ended with 351
# pins over the 320 ps limit at SS. Electrical repair runs here with the test inputs free,
# with a margin for what extraction adds to the placement estimate.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
slack_line 4_2_cts_repair.rpt "after electrical repair"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
slack_line 4_2_cts_repair.rpt "after setup repair"

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
slack_line 4_2_cts_repair.rpt "after hold repair"
report_line 4_2_cts_repair.rpt "cells added by hold repair: [expr {[llength [$block getInsts]] - $cells_before}]"

detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_legal_placement
check_macros
estimate_parasitics -placement
set_case_analysis 0 $test_ports
slack_line 4_2_cts_repair.rpt "legal, functional"

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 4_2_cts_repair.rpt [string trim $area]
report_line 4_2_cts_repair.rpt [density_report]

save_database 4_2_cts_repair
