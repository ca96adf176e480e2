source flow/load.tcl
read_physical_libraries
read_verilog $flow_dir/1_synth.v
link_design dalesman_rxl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
read_constraints
check_constraints
file delete $flow_dir/reports/2_1_floorplan.rpt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline: cells after the scan swap and macros fill the core to the target utilisation
set core_height [expr {sqrt(($cell_area + $macro_area) / ($core_utilisation * $core_aspect))}]
set core_height [expr {round($core_height / $core_step) * $core_step}]
set core_width [expr {$core_aspect * $core_height}]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
suppress_message PPL 70

# synthesis buffers go; placement and repair buffer again where the wires are known
remove_buffers
report_line 2_1_floorplan.rpt [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]
report_line 2_1_floorplan.rpt [format "cell area after scan swap %.1f um2 (%d flops), macro area %.1f um2" $cell_area $flop_count $macro_area]
report_line 2_1_floorplan.rpt [format "utilisation %.2f%% (target %.0f%%)" [expr {100 * $utilisation}] [expr {100 * $core_utilisation}]]

# macros: two rows of seven in the east half, flush with the north and south core edges,
# context macros at the west ends of the rows
set contexts {}
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {[string match $context_pattern [$inst getName]]} {
    lappend contexts [$inst getName]
  } elseif {[string match $queue_pattern [$inst getName]]} {
    lappend queues [$inst getName]
  } else {
    error "macro [$inst getName] is neither a context nor a queue memory"
  }
}
set contexts [lsort -dictionary $contexts]
set queues [lsort -dictionary $queues]
if {[llength $contexts] + [llength $queues] != 2 * $macros_per_row || [llength $contexts] % 2} {
  error "expected $macros_per_row macros a row, found [llength $contexts] context and [llength $queues] queue macros"
}
set half_contexts [expr {[llength $contexts] / 2}]
set half_queues [expr {[llength $queues] / 2}]
set south_row [concat [lrange $contexts 0 $half_contexts-1] [lrange $queues 0 $half_queues-1]]
set north_row [concat [lrange $contexts $half_contexts end] [lrange $queues $half_queues end]]

set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set site_width 0.054
proc on_site {x} {
  global core_lx site_width
  return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}
set macro_pitch [on_site [expr {$core_lx + $macro_width + $macro_channel + $macro_halo}]]
set macro_pitch [expr {$macro_pitch - $core_lx}]
set row_west [on_site [expr {$core_lx + $core_width / 2 + $macro_channel}]]
set row_east [expr {$row_west + ($macros_per_row - 1) * $macro_pitch + $macro_width}]
if {$row_east + $macro_halo + $east_margin_min > $core_ux} {
  error [format "macro rows end at %.2f um, too close to the east core edge at %.2f um" $row_east $core_ux]
}

# Every macro is R0: its pins face west, toward the decompressor and the queue logic.
set macro_columns {}
foreach row [list $south_row $north_row] y [list $core_ly [expr {$core_uy - $macro_height}]] {
  for {set column 0} {$column < $macros_per_row} {incr column} {
    set x [expr {$row_west + $column * $macro_pitch}]
    set inst [$block findInst [lindex $row $column]]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    if {$row eq $south_row} { lappend macro_columns $x }
  }
}
set macro_count [check_macros]
report_line 2_1_floorplan.rpt [format "macros %d in two rows from x %.3f to %.3f um, pitch %.3f um, east margin %.3f um" \
  $macro_count $row_west $row_east $macro_pitch [expr {$core_ux - $row_east}]]

# Pin-access channels keep their rows but take a hard blockage, because a soft one stops
# global placement only, and repair and legalisation then filled the channels. The clock-tree
# stage removes these blockages, since the hold buffers of the macro inputs belong there.
foreach x $macro_columns {
  foreach y [list $core_ly [expr {$core_uy - $macro_height}]] {
    create_blockage -region [list [expr {$x - $macro_channel}] $y $x [expr {$y + $macro_height}]]
  }
}

# rows and taps
set tap_master TAPCELL_ASAP7_75t_$vt_tag
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} { incr tap_count }
}
report_line 2_1_floorplan.rpt "rows [llength [$block getRows]], taps $tap_count"

# Pins are spread evenly over a span of an edge, in the order given, on the edge's track grid.
proc place_edge_pins {names edge from to} {
  global pin_layer_horizontal pin_layer_vertical pin_width pin_depth die_ux die_uy
  if {$edge in {south north}} {
    set layer $pin_layer_vertical
    set size [list $pin_width $pin_depth]
  } else {
    set layer $pin_layer_horizontal
    set size [list $pin_depth $pin_width]
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set pitch [um [$tech_layer getPitch]]
  set offset 0.012
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < $pitch} {
    error "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set previous -1
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($position - $offset) / $pitch)}]
    if {$track <= $previous} { set track [expr {$previous + 1}] }
    set previous $track
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_uy] }
      west { set location [list 0 $along] }
      east { set location [list $die_ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {[string first "$name\[" $bterm_name] == 0} {
      lappend bits [list [string range $bterm_name [string length $name]+1 end-1] $bterm_name]
    }
  }
  if {![llength $bits]} { error "no bus $name" }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  return $names
}

# link clock, reset and sector input on the western half of the south edge, the clock and
# reset at the southwest corner
set centre [expr {$core_lx + $core_width / 2}]
set phy_pins [concat [bus phy_data] phy_sof phy_valid]
place_edge_pins {clk_link rst_link_n} south $pin_corner_keepout [expr {$pin_corner_keepout + 0.5}]
place_edge_pins $phy_pins south [expr {$pin_corner_keepout + 1.0}] $centre

# register port in the north-west, transmit side north of the intake
set ahb_pins [concat clk_fabric ahb_hresetn ahb_hsel ahb_hready [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] \
  [bus ahb_haddr] [bus ahb_hwdata] [bus ahb_hrdata] ahb_hreadyout ahb_hresp]
set tx_pins [concat tx_rx_ready tx_retry_req [bus tx_retry_id] [bus tx_ack_seq] tx_credit_valid \
  [bus tx_credit_channel] tx_credit_pool [bus tx_credit_count] tx_peer_valid [bus tx_peer_ack_seq] \
  tx_peer_retry_req [bus tx_peer_retry_id] tx_peer_credit_valid [bus tx_peer_credit_channel] \
  tx_peer_credit_pool [bus tx_peer_credit_count]]
place_edge_pins $ahb_pins north [expr {[lindex $ahb_span 0] * $die_ux + $pin_corner_keepout}] [expr {[lindex $ahb_span 1] * $die_ux}]
place_edge_pins $tx_pins north [expr {[lindex $tx_span 0] * $die_ux}] [expr {[lindex $tx_span 1] * $die_ux}]

# bridge on the east edge, its handshake and credits in the middle of the data bits
set bridge_data [bus br_data]
set bridge_pins [concat [lrange $bridge_data 0 319] br_valid br_ready [bus br_channel] [bus br_credit] \
  [lrange $bridge_data 320 end]]
place_edge_pins $bridge_pins east $pin_corner_keepout [expr {$die_uy - $pin_corner_keepout}]

# test on the west edge, chains in the order of their bands from south to north, the
# register port's chain at the north end
set scan_pins {}
foreach chain $scan_chains_link {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == [lindex $scan_chains_link [expr {[llength $scan_chains_link] / 2}]]} {
    lappend scan_pins scan_en test_mode
  }
}
foreach chain $scan_chains_fabric {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_pins west $pin_corner_keepout [expr {$die_uy - $pin_corner_keepout}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no edge"
  }
}

# one tie cell for each tied pin
foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
  set tie_cell [get_lib_cells ${cell}_ASAP7_75t_$vt_tag]
  set tie_library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 1 $tie_library/[get_name $tie_cell]/$pin
}

save_database 2_1_floorplan
