source flow/load.tcl
load_database 2_3_pdn
read_constraints
check_constraints
check_macros
file delete $flow_dir/reports/3_1_global_place.rpt

utl::teeStringBegin
global_placement -density $place_density -timing_driven -skip_io
set log [utl::teeStringEnd]
estimate_parasitics -placement

set overflows [regexp -all -inline -line {^\s*[0-9]+\s*\|\s*([0-9.]+)\s*\|} $log]
if {![llength $overflows]} {
  error "global placement printed no overflow"
}
set overflow [lindex $overflows end]
report_line 3_1_global_place.rpt "global placement density target $place_density, final overflow $overflow"
report_line 3_1_global_place.rpt [density_report]
report_line 3_1_global_place.rpt "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

save_database 3_1_global_place
