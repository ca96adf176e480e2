source flow/load.tcl
load_database 3_4_detail_place
read_constraints
check_constraints
estimate_parasitics -placement
set report $flow_dir/reports/3_5_timing.rpt
file delete $report

proc register_name {pin} {
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} [string map {\\ {}} [get_full_name $pin]] {} name
  return $name
}

# worst and total negative slack of each clock's setup paths, at SS with the derates
foreach clock {clk_link clk_fabric} {
  set total 0.0
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  report_line 3_5_timing.rpt [format "%-10s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total [llength $failing]]
}
report_line 3_5_timing.rpt [format "hold WNS %.1f ps with ideal clocks" [sta::worst_slack -min]]

# failing link clock paths by register family, for the RTL
set families {}
foreach path [find_timing_paths -path_group clk_link -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[[0-9]+\]} [register_name [get_property $path startpoint]] {[*]} start
  regsub -all {\[[0-9]+\]} [register_name [get_property $path endpoint]] {[*]} end
  set key "$start -> $end"
  set slack [get_property $path slack]
  if {![dict exists $families $key]} {
    dict set families $key [list $slack 1]
  } else {
    lassign [dict get $families $key] worst count
    dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
  }
}
set rows {}
dict for {key value} $families { lappend rows [concat $value [list $key]] }
report_line 3_5_timing.rpt "\nfailing clk_link paths by register (worst slack ps, endpoints, start -> end)"
foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
  report_line 3_5_timing.rpt [format "%8.1f %6d  %s" {*}$row]
}

foreach clock {clk_link clk_fabric} {
  report_checks -path_delay max -path_group $clock -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -path_group {path delay} -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
