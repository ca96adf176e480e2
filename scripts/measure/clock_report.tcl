source flow/settings.tcl
source scripts/measure/report_item.tcl
set database $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set corners {slow fast}

# inputs
if {![file exists $database]} { give_up "no database $database" }
if {$parasitics eq "spef"} {
  foreach corner $corners {
    set spef($corner) $::env(MEASURE_SPEF_[string toupper $corner])
    if {![file exists $spef($corner)]} {
      give_up "no parasitics $spef($corner) for the $corner corner; set MEASURE_PARASITICS=estimated to time a database before routing"
    }
  }
  set measured_on "[file tail $database] with [join [lmap corner $corners {file tail $spef($corner)}] { and }]"
} elseif {$parasitics eq "estimated"} {
  set measured_on "[file tail $database] with parasitics estimated from placement"
} else {
  give_up "MEASURE_PARASITICS is '$parasitics', not spef or estimated"
}
puts "clock_report: database $database"
puts "clock_report: parasitics [expr {$parasitics eq "spef" ? [join [lmap corner $corners {set spef($corner)}] {, }] : "estimated from placement, not extracted"}]"

# libraries at both corners
# The kit's RVT fast library has arcs that its slow one lacks (STA-1111), and the SRAM has one
# typical view, read for both corners (STA-1140). Both warnings are expected here.
suppress_message STA 1111
suppress_message STA 1140
set flow_corners $corners
source flow/load.tcl

# design, constraints, parasitics
read_db $database
set ::clock_tree_built 1
read_constraints
if {$parasitics eq "spef"} {
  foreach corner $corners {
    read_spef -corner $corner $spef($corner)
  }
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      give_up "$database is routed, so its parasitics must be read from SPEF, not estimated"
    }
  }
  source $platform/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
    append measured_on ", clock wires as $clock_wire_layer"
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# clock trees
# Each clock must be propagated and buffered from its port, with no sink left on the port net.
set block [ord::get_db_block]
set clocks {clk_link clk_fabric}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set buffers 0
  set direct 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {$next eq $net} {
        incr direct
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend queue $gated }
      }
    }
  }
  set propagated [[sta::find_clock $clock] is_propagated]
  item [expr {$propagated && $buffers > 0 && $direct == 0}] ${clock}_tree \
    "[expr {$propagated ? "propagated" : "ideal"}], $buffers buffers and inverters, $direct sinks on the port net"
}

# late clock arrival of each sink at each corner, in ps from the clock edge
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# flops by clock
# The timer counts the SRAMs among the registers, so they are skipped here.
set flops {}
set clock_of {}
set arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq $macro_master} continue
  set found [arrivals $pin]
  if {[dict size $found] != 1} {
    dict lappend flops unclocked [get_full_name $pin]
    continue
  }
  set clock [lindex [dict keys $found] 0]
  set name [get_full_name $pin]
  dict lappend flops $clock $name
  dict set clock_of $name $clock
  dict set arrival $name [dict get $found $clock]
}

# SRAM clock pins
set macros [get_cells -filter "ref_name == $macro_master"]
set sram_pins {}
set unclocked {}
foreach macro $macros {
  foreach port {rclk wclk} {
    set name [get_full_name $macro]/$port
    set found [arrivals [get_pins $name]]
    if {![dict exists $found clk_link]} {
      lappend unclocked $name
      continue
    }
    lappend sram_pins $name
    dict set arrival $name [dict get $found clk_link]
  }
}
set expected [expr {2 * [llength $macros]}]
item [expr {![llength $unclocked] && [llength $sram_pins] == $expected && $expected > 0}] sram_clocks \
  [expr {[llength $unclocked] ? "[llength $unclocked] of $expected not clocked by clk_link, first [lindex $unclocked 0]" : "[llength $sram_pins] of $expected clocked by clk_link"}]
item [expr {![dict exists $flops unclocked]}] flop_clocks \
  [expr {[dict exists $flops unclocked] ? "[llength [dict get $flops unclocked]] flops with no single clock, first [lindex [dict get $flops unclocked] 0]" : "[join [lmap clock $clocks {format "%d on %s" [llength [dict get $flops $clock]] $clock}] {, }]"}]

proc spread {pins corner} {
  global arrival
  set times [lmap pin $pins { dict get $arrival $pin $corner }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high]
}

proc latest {pins corner} {
  global arrival
  set worst ""
  set time -1e9
  foreach pin $pins {
    if {[dict get $arrival $pin $corner] > $time} {
      set time [dict get $arrival $pin $corner]
      set worst $pin
    }
  }
  return [list $time $worst]
}

# insertion and skew, judged at slow
set insertion_limit $::env(MEASURE_INSERTION_LIMIT)
set skew_limit $::env(MEASURE_SKEW_LIMIT)
foreach clock $clocks {
  set sinks [dict get $flops $clock]
  if {$clock eq "clk_link"} { set sinks [concat $sinks $sram_pins] }
  lassign [latest $sinks slow] slow_insertion worst
  lassign [latest $sinks fast] fast_insertion
  item [expr {$slow_insertion <= $insertion_limit}] ${clock}_insertion \
    [format "%.1f ps at slow to %s, limit %g ps; %.1f ps at fast" $slow_insertion $worst $insertion_limit $fast_insertion]
  lassign [spread [dict get $flops $clock] slow] low mean high
  lassign [spread [dict get $flops $clock] fast] fast_low fast_mean fast_high
  item [expr {$high - $low <= $skew_limit}] ${clock}_skew \
    [format "%.1f ps at slow over %d flops (%.1f to %.1f ps), limit %g ps; %.1f ps at fast" \
    [expr {$high - $low}] [llength [dict get $flops $clock]] $low $high $skew_limit [expr {$fast_high - $fast_low}]]
}

# link insertion by segment: input (port and input buffer), trunk (wire and root buffer),
# distribution (to the leaf drivers' inputs) and leaf (leaf driver and its wire), mean and
# latest over the link flops
proc pin_arrival {pin corner} {
  set found [arrivals $pin]
  if {![dict exists $found clk_link $corner]} { give_up "no clk_link arrival at [get_full_name $pin]" }
  return [dict get $found clk_link $corner]
}
set port_net [[$block findBTerm clk_link] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} { give_up "clk_link drives [llength $port_loads] pins, not an input buffer alone" }
set input_buffer [get_cells [[[lindex $port_loads 0] getInst] getName]]
set trunk [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]
set root_inputs [get_pins -of_objects $trunk -filter "direction == input"]
if {[llength $root_inputs] != 1} { give_up "the trunk [get_full_name $trunk] drives [llength $root_inputs] pins, not one root" }
set root_output [get_pins -of_objects [get_cells -of_objects $root_inputs] -filter "direction == output"]
set input_output [get_pins -of_objects $input_buffer -filter "direction == output"]
set leaf_input {}
foreach flop [dict get $flops clk_link] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $flop]] -filter "direction == output"]
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && (lib_pin_name == CLK || lib_pin_name == A)"]
  if {[llength $input] != 1} { give_up "no single clock input on the leaf driver of $flop" }
  dict set leaf_input $flop $input
}
foreach corner $corners {
  set input_time [pin_arrival $input_output $corner]
  set root_time [pin_arrival $root_output $corner]
  set leaf_times {}
  set driver_cache {}
  foreach flop [dict get $flops clk_link] {
    set input [dict get $leaf_input $flop]
    set key [get_full_name $input]
    if {![dict exists $driver_cache $key]} { dict set driver_cache $key [pin_arrival $input $corner] }
    lappend leaf_times [list [dict get $driver_cache $key] [dict get $arrival $flop $corner]]
  }
  set distribution [lmap pair $leaf_times { expr {[lindex $pair 0] - $root_time} }]
  set leaf [lmap pair $leaf_times { expr {[lindex $pair 1] - [lindex $pair 0]} }]
  set mean_of {values { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }}
  set budget [dict get $clock_segment_budgets $corner]
  puts [format "INFO clk_link_segments  %s: input %.1f ps (budget %g), trunk %.1f ps (budget %g), distribution %.1f mean %.1f latest (budget %g), leaf %.1f mean %.1f latest (budget %g) (%d leaf drivers)" \
    $corner $input_time [dict get $budget input] [expr {$root_time - $input_time}] [dict get $budget trunk] \
    [apply $mean_of $distribution] [tcl::mathfunc::max {*}$distribution] [dict get $budget distribution] \
    [apply $mean_of $leaf] [tcl::mathfunc::max {*}$leaf] [dict get $budget leaf] [dict size $driver_cache]]
}

# port registers
# These are flops whose D is fed from a port with a budget, or whose output reaches one, through
# logic only. The port groups are those of the functional constraints.
set budget_inputs [get_ports -quiet -filter "direction == input" {phy_* br_* ahb_*}]
set budget_outputs [get_ports -quiet -filter "direction == output" {br_* tx_* ahb_*}]
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set clock_pin [get_full_name [$pin instance]]/CLK
  if {[dict exists $clock_of $clock_pin]} { dict set port_registers $clock_pin 1 }
}
foreach pin [get_fanin -to $budget_outputs -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $clock_of $name]} { dict set port_registers $name 1 }
}
set window $::env(MEASURE_PORT_WINDOW)
set outside 0
set worst_offset -1
foreach corner $corners {
  foreach clock $clocks {
    set clock_mean($clock,$corner) [lindex [spread [dict get $flops $clock] $corner] 1]
  }
}
foreach pin [dict keys $port_registers] {
  set clock [dict get $clock_of $pin]
  set beyond 0
  foreach corner $corners {
    set offset [expr {[dict get $arrival $pin $corner] - $clock_mean($clock,$corner)}]
    if {abs($offset) > $window} { set beyond 1 }
    if {abs($offset) > $worst_offset} {
      set worst_offset [expr {abs($offset)}]
      set worst [format "%+.1f ps at %s (%s)" $offset $corner $pin]
    }
  }
  incr outside $beyond
}
if {![dict size $port_registers]} {
  item 0 port_registers "no register found on a port with a budget"
} else {
  item [expr {$outside == 0}] port_registers [format "%d of %d beyond %g ps of their clock's mean, worst %s" \
    $outside [dict size $port_registers] $window $worst]
}

# Routed layers of the link tree above the leaf drivers. The specification routes these nets on
# M5 to M7; every cell pin is on M1, so each pin is reached by a via stack whose landings lie on
# M2 to M4. A piece of wire on M1 to M4 passes if both its ends lie within the access distance
# of one of its net's pins, so that a run between cells on a lower layer fails.
set access_limit $::env(MEASURE_CLOCK_ACCESS_LIMIT)
set upper {}
set queue [list [[$block findBTerm clk_link] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue next]
  set drives_cells 0
  foreach iterm [$next getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set drives_cells 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } elseif {[string match ICG* $master]} {
      set drives_cells 1
    }
  }
  if {$drives_cells} { lappend upper $next }
}
set units [$block getDbUnitsPerMicron]
proc pin_distance {boxes x y} {
  set best 1e18
  foreach box $boxes {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}
set decoder [odb::dbWireDecoder]
set layer_length {}
set unwired 0
set off_access {}
set farthest 0.0
foreach net $upper {
  set wire [$net getWire]
  if {$wire eq "NULL"} { incr unwired; continue }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict incr layer_length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$layer in {M1 M2 M3 M4}} {
          set distance [expr {max([pin_distance $boxes $x0 $y0], [pin_distance $boxes $x1 $y1]) / double($units)}]
          set farthest [expr {max($farthest, $distance)}]
          if {$distance > $access_limit} { lappend off_access [$net getName] }
        }
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    }
  }
}
set lengths [join [lmap layer [lsort [dict keys $layer_length]] {
  format "%s %.0f" $layer [expr {[dict get $layer_length $layer] / double($units)}] }] ", "]
if {$parasitics eq "spef"} {
  set off_access [lsort -unique $off_access]
  item [expr {[llength $upper] > 0 && !$unwired && ![llength $off_access]}] clock_layers \
    [format "%d link-tree nets above the leaf drivers, %d without wire, %d with wire on M1 to M4 beyond %g um of their pins (farthest %.2f um); um by layer: %s" \
      [llength $upper] $unwired [llength $off_access] $access_limit $farthest $lengths]
} else {
  note clock_layers "not routed, layers not measured"
}

# SRAM clock table
set table [open $::env(MEASURE_TABLE) w]
puts $table "SRAM clock table: late clock arrival in ps from the clock edge, derates applied"
puts $table "database $database"
puts $table "parasitics [expr {$parasitics eq "spef" ? [join [lmap corner $corners {set spef($corner)}] {, }] : "estimated from placement"}]"
puts $table "input flops drive the pin's own inputs; output flops capture rdata_out; lead is the input flops' mean minus the pin"
puts $table ""
puts $table [format "%-58s %-6s %8s | %5s %8s %8s %8s %7s | %5s %8s %8s %8s" \
  "SRAM clock pin" corner pin flops min mean max lead flops min mean max]
set lead_low 1e9
set lead_high -1e9
set library_cell [lindex [get_lib_cells */$macro_master] 0]
set clocked_by {}
foreach arc_set [$library_cell timing_arc_sets] {
  if {[string match -nocase setup* [$arc_set role]]} {
    dict set clocked_by [[$arc_set to] name] [[$arc_set from] name]
  }
}
foreach pin $sram_pins {
  set macro [file dirname $pin]
  set port [file tail $pin]
  set inputs {}
  dict for {data clock} $clocked_by {
    if {$clock eq $port} { lappend inputs [get_pins $macro/$data] }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $clock_of $name]} { lappend drivers $name }
  }
  set loads {}
  if {$port eq "rclk"} {
    foreach end [get_fanout -from [get_pins $macro/rdata_out*] -endpoints_only -flat] {
      set name [get_full_name [$end instance]]/CLK
      if {[dict exists $clock_of $name]} { lappend loads $name }
    }
    set loads [lsort -unique $loads]
  }
  foreach corner $corners {
    set time [dict get $arrival $pin $corner]
    set row [format "%-58s %-6s %8.1f |" $pin $corner $time]
    if {[llength $drivers]} {
      lassign [spread $drivers $corner] low mean high
      append row [format " %5d %8.1f %8.1f %8.1f %7.1f |" [llength $drivers] $low $mean $high [expr {$mean - $time}]]
      if {$corner eq "slow"} {
        set lead_low [expr {min($lead_low, $mean - $time)}]
        set lead_high [expr {max($lead_high, $mean - $time)}]
      }
    } else {
      append row [format " %5d %8s %8s %8s %7s |" 0 - - - -]
    }
    if {[llength $loads]} {
      lassign [spread $loads $corner] low mean high
      append row [format " %5d %8.1f %8.1f %8.1f" [llength $loads] $low $mean $high]
    } elseif {$port eq "rclk"} {
      append row [format " %5d %8s %8s %8s" 0 - - -]
    }
    puts $table $row
  }
}
close $table
if {$lead_low <= $lead_high} {
  note sram_lead [format "%.1f to %.1f ps at slow (positive where the SRAM clock pin is the earlier), in %s" \
    $lead_low $lead_high $::env(MEASURE_TABLE)]
} else {
  note sram_lead "no SRAM clock pin has a driving flop, in $::env(MEASURE_TABLE)"
}

finish clock_report
