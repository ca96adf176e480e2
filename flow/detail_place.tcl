source flow/load.tcl
load_database 3_3_resize
file delete $flow_dir/reports/3_4_detail_place.rpt

detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_legal_placement
check_macros
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/3_4_detail_place_$net.txt
}

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 3_4_detail_place.rpt [string trim $area]
report_line 3_4_detail_place.rpt [density_report]

save_database 3_4_detail_place
