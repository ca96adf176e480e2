source flow/load.tcl
load_database 3_1_global_place
file delete $flow_dir/reports/3_2_scan_stitch.rpt
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# clock domain of a clock pin: back through clock gates and buffers to the clock port
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# Each domain is cut into bands of equal count from south to north, one chain a band. A chain
# runs east along the lower half of its band and back west along the upper half, so that it
# starts and ends near its scan ports on the west edge.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach {clock chain_numbers} [list clk_link $scan_chains_link clk_fabric $scan_chains_fabric] {
  if {![dict exists $domains $clock]} continue
  set flops {}
  foreach inst [dict get $domains $clock] {
    lappend flops [concat [location $inst] [list $inst]]
  }
  dict unset domains $clock
  set count [llength $flops]
  set band_count [llength $chain_numbers]
  if {$count > $band_count * $scan_chain_limit} {
    error "$count $clock flops do not fit in $band_count chains of $scan_chain_limit"
  }
  set flops [lsort -integer -index 1 $flops]
  for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * $count / $band_count}]
    set last [expr {($band + 1) * $count / $band_count - 1}]
    set members [lsort -integer -index 1 [lrange $flops $first $last]]
    set half [expr {[llength $members] / 2}]
    set order [concat [lsort -integer -index 0 [lrange $members 0 $half-1]] \
      [lsort -integer -decreasing -index 0 [lrange $members $half end]]]
    set chain {}
    foreach entry $order { lappend chain [lindex $entry 2] }

    # a chain never ends on a synchroniser stage
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      if {![string match $sync_pattern [[lindex $chain $position] getName]]} break
    }
    if {$position < 0} { error "chain [lindex $chain_numbers $band] holds only synchroniser stages" }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    dict set chains [lindex $chain_numbers $band] [list $clock $chain]
  }
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# stitch
set list_file [open $flow_dir/scan_chains.txt w]
puts $list_file "# chain clock scan_in scan_out position instance"
dict for {number entry} $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $list_file "$number $clock scan_in\[$number\] scan_out\[$number\] $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
    }
    if {!$loads} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  report_line 3_2_scan_stitch.rpt [format "chain %2d %-10s %4d flops, last %s" $number $clock [llength $chain] [string map {\\ {}} [[lindex $chain end] getName]]]
}
close $list_file
foreach number [concat $scan_chains_link $scan_chains_fabric] {
  if {![dict exists $chains $number]} {
    error "chain $number has no flops"
  }
}

save_database 3_2_scan_stitch
