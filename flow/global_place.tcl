source flow/load.tcl
load_database 2_3_pdn
read_constraints
check_constraints
check_macros
file delete $flow_dir/reports/3_1_global_place.rpt

# The pins are placed at floorplan, so placement runs without -skip_io. That option also turns
# off timing-driven mode and the initial placement, and left the output side 100 um and more
# from its pins and its macros.
set uniform_density [gpl::get_global_placement_uniform_density]
set place_density [expr {$uniform_density + $place_density_margin}]
utl::teeStringBegin
global_placement -density $place_density -overflow $place_overflow -timing_driven
set log [utl::teeStringEnd]
estimate_parasitics -placement

set overflows [regexp -all -inline -line {^\s*[0-9]+\s*\|\s*([0-9.]+)\s*\|} $log]
if {![llength $overflows]} {
  error "global placement printed no overflow"
}
set overflow [lindex $overflows end]
report_line 3_1_global_place.rpt [format "global placement density target %.3f (uniform %.3f), final overflow %s" \
  $place_density $uniform_density $overflow]
report_line 3_1_global_place.rpt [density_report]
report_line 3_1_global_place.rpt "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# legal from here on, so that the checks of this database see the final kind of placement
detailed_placement -max_displacement $legalise_displacement
check_legal_placement
report_line 3_1_global_place.rpt "[density_report] after legalisation"

save_database 3_1_global_place
