source flow/load.tcl
load_database 3_4_detail_place
read_constraints
check_constraints
estimate_parasitics -placement
set report $flow_dir/reports/3_5_timing.rpt
file delete $report

# worst and total negative slack of each clock's setup paths, at SS with the derates
foreach clock {clk_link clk_fabric} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set paths [find_timing_paths -path_group $clock -group_path_count 1]
  if {[llength $paths]} { set worst [format %.1f [get_property [lindex $paths 0] slack]] }
  report_line 3_5_timing.rpt [format "%-10s setup WNS %s ps, TNS %.1f ps" $clock $worst $total]
}
report_line 3_5_timing.rpt "hold WNS [format %.1f [sta::worst_slack -min]] ps (before clock tree)"

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay max -path_group clk_fabric -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1 >> $report
