source flow/settings.tcl
source scripts/window_density.tcl
set placed $::env(CHECK_PLACED_DB)
set floorplan $::env(CHECK_FLOORPLAN_DB)
set misses 0

proc item {ok name text} {
  global misses
  if {$ok} {
    puts [format "PASS %-22s %s" $name $text]
  } else {
    puts [format "FAIL %-22s %s" $name $text]
    incr misses
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# utilisation at floorplan: cells after the scan swap and macros over the core, taps aside
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set dbu [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilisation [expr {[cell_area $floorplan_block] / $core_area}]
item [expr {abs($utilisation - $core_utilisation) <= $utilisation_tolerance}] utilisation \
  [format "%.2f%% at floorplan, target %.0f%% within %.0f points" [expr {100 * $utilisation}] \
  [expr {100 * $core_utilisation}] [expr {100 * $utilisation_tolerance}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
item [expr {abs($aspect - $core_aspect) < 0.01}] outline [format "core %.3f x %.3f um, aspect %.3f" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set centre [expr {($core_lx + $core_ux) / 2}]

# macros: legal, unrotated, two rows of seven in the east half, flush with the north and
# south core edges, context macros at the west ends
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$inst getName] off grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[$inst getOrient] ni $macro_orientations} { lappend turned "[$inst getName] [$inst getOrient]" }
}
item [expr {![llength $illegal]}] macro_legality [expr {[llength $illegal] ? [lindex $illegal 0] : "[llength $macros] macros inside the core, on grid, apart"}]
item [expr {![llength $turned]}] macro_orientation [expr {[llength $turned] ? [lindex $turned 0] : "all in [join $macro_orientations { or }]"}]

set rows {south {} north {}}
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    dict lappend rows south $inst
  } elseif {[$box yMax] == [$core yMax]} {
    dict lappend rows north $inst
  } else {
    lappend misplaced "[$inst getName] touches neither the north nor the south core edge"
  }
  if {[microns [$box xMin]] < $centre} { lappend misplaced "[$inst getName] lies west of the centre" }
}
foreach row {south north} {
  set members [dict get $rows $row]
  if {[llength $members] != $macros_per_row} {
    lappend misplaced "$row row holds [llength $members] macros, not $macros_per_row"
    continue
  }
  set east_context -1
  set west_queue 1e12
  foreach inst $members {
    set x [[$inst getBBox] xMin]
    if {[string match $context_pattern [$inst getName]]} {
      set east_context [expr {max($east_context, $x)}]
    } elseif {[string match $queue_pattern [$inst getName]]} {
      set west_queue [expr {min($west_queue, $x)}]
    } else {
      lappend misplaced "[$inst getName] is neither a context nor a queue macro"
    }
  }
  if {$east_context > $west_queue} { lappend misplaced "$row row has a queue macro west of a context macro" }
}
item [expr {![llength $misplaced]}] macro_rows [expr {[llength $misplaced] ? [lindex $misplaced 0] : "two rows of $macros_per_row in the east half, context macros at the west ends"}]

# Keep-outs: no cell in a macro halo, and in a pin-access channel only buffers and tie cells on
# a macro pin's net (the hold buffers of the clock-tree stage), taps and endcaps aside. Any
# other cell on a macro net, such as a flop fed by the read data, counts as an intrusion.
proc wired_to_macro {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { return 1 }
    }
  }
  return 0
}
set halos {}
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set channel [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "MY"} {
    set west [$box xMin]
    set east [expr {[$box xMax] + $channel}]
  } else {
    set west [expr {[$box xMin] - $channel}]
    set east [$box xMax]
  }
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend channels [list $west [$box yMin] $east [$box yMax]]
}
proc overlaps {box area} {
  lassign $area lx ly ux uy
  return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}
set in_halo {}
set in_channel {}
set pin_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set in_pin_channel 0
  foreach area $channels {
    if {[overlaps $box $area]} { set in_pin_channel 1; break }
  }
  if {$in_pin_channel} {
    if {[regexp {^(BUF|INV|HB|TIE)} [$master getName]] && [wired_to_macro $inst]} {
      incr pin_cells
    } else {
      lappend in_channel [$inst getName]
    }
    continue
  }
  foreach area $halos {
    if {[overlaps $box $area]} { lappend in_halo [$inst getName]; break }
  }
}
item [expr {![llength $in_halo]}] macro_halos [expr {[llength $in_halo] ? "[llength $in_halo] cells, first [lindex $in_halo 0]" : "no cell within $macro_halo um of a macro outside its pin channel"}]
item [expr {![llength $in_channel]}] pin_channels [expr {[llength $in_channel] ? "[llength $in_channel] cells other than buffers on macro pins, first [lindex $in_channel 0]" : "$pin_cells cells in the $macro_channel um channels, all buffers or ties on macro pins"}]

# placement density
lassign [densest_window $density_window $density_window_step] density x y
item [expr {$density <= $density_window_limit}] window_density [format "densest %.0f um window %.1f%% at (%.1f, %.1f), limit %.0f%%" \
  $density_window [expr {100 * $density}] $x $y [expr {100 * $density_window_limit}]]

# pins by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set die_centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set edge [edge_of $bterm]
  set x [microns [[$bterm getBBox] xMin]]
  switch -glob $name {
    clk_link - rst_link_n { set ok [expr {$edge eq "south" && $x < 5.0}] }
    phy_* { set ok [expr {$edge eq "south" && $x < $die_centre}] }
    br_* { set ok [expr {$edge eq "east"}] }
    clk_fabric - ahb_* - tx_* { set ok [expr {$edge eq "north" && $x < $die_centre}] }
    scan_* - test_mode { set ok [expr {$edge eq "west"}] }
    default { set ok 0 }
  }
  if {!$ok} { lappend wrong "$name on the $edge edge at x [format %.2f $x] um" }
}
item [expr {![llength $wrong]}] pin_sides [expr {[llength $wrong] ? "[llength $wrong] pins, first [lindex $wrong 0]" : "[llength [$block getBTerms]] pins on their edges"}]

# scan chains, traced back from each scan output through the scan inputs
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return unclocked }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "driven by [$driver getName]"
    }
  }
}
set chain_faults {}
set chained 0
set longest 0
for {set number 0} {$number < $scan_chain_count} {incr number} {
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set net [$scan_out getNet]
  set flops {}
  set reached_input 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$number\]"} {
      set reached_input 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {[llength $flops] > 2 * $scan_chain_limit} break
  }
  if {!$reached_input} {
    lappend chain_faults "chain $number does not lead back to scan_in\[$number\]"
    continue
  }
  set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
  set expected [expr {$number in $scan_chains_fabric ? "clk_fabric" : "clk_link"}]
  if {[llength $flops] == 0} { lappend chain_faults "chain $number is empty" }
  if {[llength $flops] > $scan_chain_limit} { lappend chain_faults "chain $number holds [llength $flops] flops" }
  if {$clocks ne [list $expected]} { lappend chain_faults "chain $number is clocked by $clocks, not $expected" }
  if {[llength $flops] && [string match $sync_pattern [[lindex $flops 0] getName]]} {
    lappend chain_faults "chain $number ends on synchroniser stage [[lindex $flops 0] getName]"
  }
  incr chained [llength $flops]
  set longest [expr {max($longest, [llength $flops])}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { lappend chain_faults "$chained of $scan_flops scan flops are in the chains" }
item [expr {![llength $chain_faults]}] scan_chains [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$scan_chain_count chains of one clock each, $chained flops, longest $longest, none ends on a synchroniser"}]

# routing layers: signal pins and wires on M2 to M7, supply straps on M8 and M9 only
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $signal_layer_min] getRoutingLevel]
set high [[$tech findLayer $signal_layer_max] getRoutingLevel]
set layer_faults {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && [[$box getTechLayer] getName] ni $supply_layers} {
        lappend layer_faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      } elseif {!$supply && ($level < $low || $level > $high)} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set length [microns [expr {max([$box getDX], [$box getDY])}]]
        if {$layer ni [concat M1 M2 $supply_layers] && $length > 1.0} {
          lappend layer_faults "[$net getName] strap on $layer"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend layer_faults "signal net [$net getName] is routed already"
  }
}
item [expr {![llength $layer_faults]}] routing_layers [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signal pins on $signal_layer_min to $signal_layer_max, supply straps on [join $supply_layers { and }]"}]

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all items pass"
