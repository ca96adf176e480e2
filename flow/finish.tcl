set flow_corners {slow fast}
source flow/load.tcl
load_database 5_3_eco
set ::clock_tree_built 1
file delete $flow_dir/reports/6_final.rpt
set block [ord::get_db_block]
source flow/slack.tcl

# fill
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string range $vt 0 end-2]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_legal_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/6_final_$net.txt
}

save_database final
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_*] $flow_dir/final.v

# Extraction uses the platform's one rule set, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $flow_dir/final_$corner.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/final_$corner.spef
}
# read after the parasitics, so that the port budgets count from the register nearest the mean
read_constraints
slack_line 6_final.rpt "extracted"

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 6_final.rpt [string trim $area]
