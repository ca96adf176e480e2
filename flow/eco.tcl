set flow_corners {slow fast}
source flow/load.tcl
# The stage runs in rounds, each in a session of its own, since the detailed router misreads
# wires that an extraction in the same session has rewritten (see eco_extract.tcl). The first
# round repairs the routed database on the extraction of eco_extract.tcl; a second round
# repairs the first round's kept result on that round's own extraction (settings: eco_rounds).
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {$round == 1} {
  set source_database 5_2_detail_route
  set source_spef 5_3_eco_routed.spef
  file delete $flow_dir/reports/5_3_eco.rpt
} else {
  set source_database 5_3_eco_[expr {$round - 1}]
  set source_spef 5_3_eco_[expr {$round - 1}].spef
}
load_database $source_database
set ::clock_tree_built 1
report_line 5_3_eco.rpt "round $round, on $source_database.odb and $source_spef"
set block [ord::get_db_block]
source flow/slack.tcl

# The repair works on the parasitics that the previous session extracted from the routed
# block, as sign-off does. The constraints are read after the parasitics, so that the port
# budgets count from the register nearest the mean clock arrival.
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/$source_spef
}
read_constraints

# The functional constraints hold the test inputs at 0. They are freed, as in the earlier
# repairs, so that the scan enable is repaired for slew and the chain hops for hold, and
# scan_in gets the shift mode's minimum input delay, so that its first flops are repaired too.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
proc free_test_ports {} {
  global test_ports scan_chains_link scan_chains_fabric clock_link_port clock_fabric_port
  unset_case_analysis $test_ports
  foreach {chains port} [list $scan_chains_link $clock_link_port $scan_chains_fabric $clock_fabric_port] {
    set inputs [get_ports [lmap chain $chains { format "scan_in\[%d\]" $chain }]]
    set_input_delay {*}[at_mean_arrival $port] -min 0 $inputs
  }
}

proc clock_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$arrival eq "" || $time > $arrival} { set arrival $time }
  }
  $paths finish
  return $arrival
}
# The link registers' clock arrivals at SS on the extraction (clock gates and SRAMs aside).
proc link_spread {} {
  global clock_link_port macro_master
  set times {}
  foreach cell [all_registers -clock [get_clocks $clock_link_port]] {
    set master [get_property $cell ref_name]
    if {$master eq $macro_master || [string match ICG* $master]} continue
    lappend times [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock"]]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  return [format "link registers at SS: earliest %.1f ps, latest %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
}

proc report_state {label} {
  global test_ports
  slack_line 5_3_eco.rpt "$label"
  free_test_ports
  slack_line 5_3_eco.rpt "$label, test free"
  report_line 5_3_eco.rpt [format "%-22s  slew violations %d, capacitance violations %d" "" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_line 5_3_eco.rpt [format "%-22s  %s" "" [link_spread]]
  set_case_analysis 0 $test_ports
}

# The repair is judged by the sum of the worst slacks' shortfalls: setup at both corners in the
# functional case, hold at both corners with the test inputs free, each below 0, except setup at
# SS, which counts below its target (eco_setup_target). A kept round still short of it goes on to
# the next round. Trial E13 (margin 12 ps, one round) ended at +6.2 ps at SS against the
# target's +8.2 ps, with nothing negative, so no second round ran under the old rule.
proc violation_total {} {
  set total 0.0
  foreach corner {slow fast} target [list $::eco_setup_target 0.0] {
    set total [expr {$total + min(0.0, [sta::worst_slack -max -corner $corner] - $target)}]
  }
  free_test_ports
  foreach corner {slow fast} {
    set total [expr {$total + min(0.0, [sta::worst_slack -min -corner $corner])}]
  }
  set_case_analysis 0 $::test_ports
  return $total
}

# Slew and capacitance violations with the test inputs free. A round that adds some is not kept
# either: on run R9 the first round met the slack rule at -39.4 ps against -41.9 ps with 61 slew
# pins against 16, and went on.
proc design_violation_count {} {
  free_test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $::test_ports
  return $count
}

report_state "routed, extracted"
set total_before [violation_total]
set design_before [design_violation_count]

# pins and cells before the repair
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Link port registers more than the window before the mean arrival on the extracted tree move
# onto a buffer fed from their leaf, as in the tree stage. A leaf driver of one or two
# registers at the block's edge left br_channel 60 ps early in run R3, which its setup from
# br_ready could not afford.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports $link_input_ports] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports $link_output_ports] -startpoints_only -only_cells -flat]] {
  if {[get_property $cell ref_name] eq $macro_master || ![llength [get_pins -of_objects $cell -filter "is_register_clock"]]} continue
  dict set port_registers [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
# The incremental global route starts before the first edit, so that it sees every net that the
# stage makes or changes. Started after this pass (as up to commit aaf1938), it never saw the
# pass's new leaf nets: they got no guides, the detailed router left them without wire and
# reported no violation, and run R15's sign-off found two of them open (eco_port_clkbuf_1_net
# and eco_port_clkbuf_2_net), since R15 was the first run in which the pass moved registers.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_routing_layers
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
foreach {layer adjustment} $routing_adjustment_layers {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set port_buffer_count 0
# launch slack (ps) that a register clocked later must keep, and how far (ps) before the latest its
# clock must be: a buffer from the leaf adds about 20 ps at SS
set late_capture_launch 30.0
set late_capture_room 30.0
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set times {}
  set arrivals {}
  foreach cell [all_registers -clock [get_clocks $clock_link_port]] {
    if {[get_property $cell ref_name] eq $macro_master} continue
    set arrival [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock"]]
    lappend times $arrival
    dict set arrivals [get_full_name $cell] [list $arrival [sta::sta_to_db_inst $cell]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest [tcl::mathfunc::max {*}$times]
  set early {}
  set port_early 0
  foreach name [lsort [dict keys $port_registers]] {
    set inst [dict get $port_registers $name]
    set clock [$inst findITerm CLK]
    set arrival [expr {[dict exists $arrivals $name] ? [lindex [dict get $arrivals $name] 0] : [clock_arrival [get_pins [$inst getName]/CLK]]}]
    if {$arrival < $mean - $port_register_window} {
      dict lappend early [[$clock getNet] getName] $clock
      dict unset arrivals $name
      incr port_early
    }
  }
  # Any link register more than eco_skew_target before the latest moves the same way, onto a
  # buffer from its leaf. On run R15's extraction the earliest registers (241.4 ps, skew 68.3 ps
  # at SS) sat alone behind ICGx3 clones at the staging slots and the decompressor's S2 gate,
  # which the tree stage's balancing, on the estimate, had not found early.
  set skew_early 0
  foreach name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $name] arrival inst
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {$arrival < $latest - $eco_skew_target} {
      set clock [$inst findITerm CLK]
      dict lappend early [[$clock getNet] getName] $clock
      incr skew_early
    }
  }
  report_line 5_3_eco.rpt [format "early register pass %d: latest %.1f ps, %d port registers more than %.1f ps before the mean, %d registers more than %.1f ps before the latest" \
    $pass $latest $port_early $port_register_window $skew_early $eco_skew_target]

  # A register whose setup at SS is below the target, with launch slack to spare and a clock
  # well before the latest, is clocked later the same way. Capture from an input port pays the
  # whole on-chip variation of the capture clock, with no common path: on run R20 the channel 0
  # staging flags took br_ready at -3.0 ps with their clock 266 ps late but 228 ps early, and the
  # resizer could not speed the long br_ready net, whose cells it holds.
  set late_capture 0
  foreach name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $name] arrival inst
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match eco_port_clkbuf_* [[$clock getNet] getName]]} continue
    if {$arrival < $latest - $eco_skew_target || $arrival > $latest - $late_capture_room} continue
    set data [get_pins -quiet $name/D]
    if {![llength $data] || [get_property $data slack_max] * 1e12 >= $eco_setup_target} continue
    set launch [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      expr {[get_property $pin slack_max] * 1e12}
    }]]
    if {$launch < $late_capture_launch} continue
    dict lappend early [[$clock getNet] getName] $clock
    incr late_capture
  }
  report_line 5_3_eco.rpt [format "early register pass %d: %d registers with setup below %.1f ps, launch slack of %.1f ps or more and a clock %.1f ps or more before the latest" \
    $pass $late_capture $eco_setup_target $late_capture_launch $late_capture_room]
  set moved 0
  dict for {leaf clocks} $early {
    set sx 0; set sy 0
    foreach clock $clocks {
      lassign [[$clock getInst] getLocation] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set name eco_port_clkbuf_[incr port_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_register_buffer] $name]
    $buffer setLocation [expr {$sx / [llength $clocks]}] [expr {$sy / [llength $clocks]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf]
    [$buffer findITerm Y] connect $net
    foreach clock $clocks {
      $clock disconnect
      $clock connect $net
    }
    incr moved [llength $clocks]
  }
  report_line 5_3_eco.rpt [format "early register pass %d: mean %.1f ps, %d moved to %d new leaves" \
    $pass $mean $moved [dict size $early]]
  if {!$moved} break
}

# repair
free_test_ports
# Slew and capacitance are repaired only where the extraction shows a violation. Run on R3,
# whose extraction had none, the margin's repair put 13 buffers into 22 nets that passed,
# one into the long wire from br_ready to br_channel, and setup fell from -64.3 to -164.1 ps.
set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_line 5_3_eco.rpt "slew and capacitance violations before the repair: $design_violations"
# A net over its slew or capacitance limit on the extraction is split by location first: the
# loads beyond half the driver's farthest reach go to a new buffer placed at the nearest of
# them, so that each part spans about half the wire. The resizer cannot do this here, since
# it times the nets it makes without wire (EST-0027): on run R5 it put a BUFx16f at the driver
# of the output arbiter's select net (28 loads over 82 um, 352 ps at the far loads), the
# 83 um net behind it was routed on M2 and M3, and the far loads reached 386 ps.
proc violating_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set nets {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "slew and capacitance report: no pin or port $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_count 0
proc split_far_loads {name} {
  global block split_count eco_split_buffer
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    report_line 5_3_eco.rpt "split: $name has no cell driver or one load, left to the resizer"
    return
  }
  lassign [inst_centre [$driver getInst]] dx dy
  set reach 0
  set placed {}
  foreach load $loads {
    lassign [inst_centre [$load getInst]] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend placed [list $distance $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set reach [expr {max($reach, $distance)}]
  }
  set far [lsort -integer -index 0 [lmap load $placed { expr {[lindex $load 0] > $reach / 2 ? $load : [continue]} }]]
  if {[llength $far] == [llength $placed]} {
    report_line 5_3_eco.rpt "split: every load of $name is far from its driver, left to the resizer"
    return
  }
  lassign [lindex $far 0] distance x y
  set buffer eco_split_[incr split_count]
  insert_buffer -buffer_cell $eco_split_buffer -net $name -load_pins [lmap load $far { lindex $load 3 }] \
    -buffer_name $buffer -net_name ${buffer}_net
  # insert_buffer appends a number to the names it is given: the buffer is found as the new
  # driver of a far load
  lassign [split [lindex $far 0 3] /] load_inst load_pin
  set inst ""
  foreach iterm [[[[$block findInst $load_inst] findITerm $load_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || ![string match ${buffer}* [$inst getName]]} {
    error "split: no new buffer drives $load_inst/$load_pin"
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  report_line 5_3_eco.rpt [format "split: %s, %d loads within %.1f um of its driver; %d beyond %.1f um moved to %s at (%.1f, %.1f)" \
    $name [llength $placed] [expr {$reach / 1000.0}] [llength $far] [expr {$reach / 2000.0}] [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name [violating_nets] {
  split_far_loads $name
}
set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_line 5_3_eco.rpt "slew and capacitance violations after the split: $design_violations"
# The resizer works on the nets still over a limit and on no other. Left free, it also buffered
# routed nets that met every limit on their extraction as long wires: on run R9 it put a BUFx6f
# in front of the 21 test enables of a staging slot's gate clones (62.5 fF of wire, which a
# BUFx16f had driven), timed the new net without wire before the route, and read 635 ps of slew
# after it (61 slew pins, setup -39.4 ps). Every other signal net is held while it runs.
if {$design_violations} {
  set violating {}
  foreach name [violating_nets] {
    dict set violating [sta::sta_to_db_net [get_nets $name]] 1
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $violating $net]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  report_line 5_3_eco.rpt "nets left to the resizer: [dict size $violating], nets held: [llength $held_nets]"
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
# Setup is repaired by sizing alone: buffers added here have no wires to time until the
# route, and on run R2 the br_ready fan-out rebuffered this way met before the route and
# missed by 57 ps after it.
# Cells with a pin on a long net keep their master and pins, so that the net keeps its wire. A
# resized or pin-swapped cell's nets are routed again, and a long net routed again among the
# kept wires came out slower than its old wire, which the repair had timed: on R5, round 2
# (trial E5) resized to +5.1 ps with 11 nets routed again, and the net of 30 fF from the
# br_ready buffers into the staging slots' NAND2x2 came back 6.7 ps slower (setup -8.7 ps,
# rejected). Up to run R9 the first round repaired with every cell free. On R9 it resized a
# BUFx6f on the output arbiter's select fan-out to BUFx12f; its 60 um input net, routed again
# through the crowded band west of the south macro row, went from 19.7 to 33.3 fF, and setup
# read +6.0 ps before the route and -48.1 ps after it (trial E9). Every round holds them now.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span <= $eco_long_net} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      dict set held [$inst getName] $inst
    }
  }
}
foreach inst [dict values $held] {
  $inst setDoNotTouch 1
}
report_line 5_3_eco.rpt "cells held on nets spanning more than $eco_long_net um: [dict size $held]"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
foreach inst [dict values $held] {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports
# on the extracted wires of the nets kept and without wires for the new ones
slack_line 5_3_eco.rpt "repaired, before the route"
report_line 5_3_eco.rpt "cells added: [expr {[llength [$block getInsts]] - [dict size $masters_before]}]"

# Every cell that kept its master is locked while the new and resized cells are legalised,
# so that the routing of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legalise_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal_placement

# wires off the nets whose pins changed
set pins_after [net_pins]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
report_line 5_3_eco.rpt "nets routed again: $changed"
# Routed pins whose wire lands away from every access point of the pin. In its first passes
# the detailed router keeps the wires of unchanged nets and finds their pins from the wire ends.
# Where such a wire lands on the long M2 bar of a scan flop's SE pin, across the edge of a
# routing tile from the pin's access point, the router stops with DRT-1231 (R2: scan enable
# nets, untouched by the repair). Those nets lose their wires too and are routed again.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set tile [expr {7 * $gcell}]
set tile_offsets [lmap gcells {0 -2 -5 -6} { expr {$gcells * $gcell} }]
proc crosses_tile_edge {low high anchor} {
  global tile tile_offsets
  set from [expr {min($low, $anchor)}]
  set to [expr {max($high, $anchor)}]
  foreach offset $tile_offsets {
    set edge [expr {$offset + $tile * int(ceil(double($from - $offset) / $tile))}]
    for {} {$edge <= $to} {incr edge $tile} {
      if {$edge != $anchor} {
        return 1
      }
    }
  }
  return 0
}

set access_points {}
foreach access [$block getAccessPoints] {
  if {[$access getMPin] eq "NULL"} continue
  lassign [$access getPoint] x y
  dict set access_points [[$access getMPin] getId] "$x,$y,[[$access getLayer] getName]" 1
}
set decoder [odb::dbWireDecoder]
set off_access 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set access [lindex [$iterm getPrefAccessPoints] 0]
    if {$access eq ""} continue
    lassign [[$iterm getInst] getLocation] x0 y0
    lassign [$access getPoint] ax ay
    set ax [expr {$x0 + $ax}]
    set ay [expr {$y0 + $ay}]
    set box [$iterm getBBox]
    if {![crosses_tile_edge [$box xMin] [$box xMax] $ax] && ![crosses_tile_edge [$box yMin] [$box yMax] $ay]} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
        $ax $ay $x0 $y0 [[$access getMPin] getId]]
    }
  }
  if {$pins eq ""} continue

  # wire ends and vias
  $decoder begin [$net getWire]
  set points {}
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      lappend points $layer {*}$point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend points $bottom {*}$point $top {*}$point
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }

  set landed_off 0
  foreach {layer px py} $points {
    foreach pin $pins {
      lassign $pin pin_layer xl yl xh yh ax ay x0 y0 mpin
      if {$pin_layer ne $layer || $px < $xl || $px > $xh || $py < $yl || $py > $yh} continue
      if {[dict exists $access_points $mpin "[expr {$px - $x0}],[expr {$py - $y0}],$layer"]} continue
      if {[crosses_tile_edge $px $px $ax] || [crosses_tile_edge $py $py $ay]} {
        set landed_off 1
      }
    }
  }
  if {$landed_off} {
    odb::dbWire_destroy [$net getWire]
    incr off_access
  }
}
report_line 5_3_eco.rpt "nets routed again for pins reached away from their access points: $off_access"

# With the wires of every kept net counted, the incremental route of the changed nets ended
# with congestion on R3 (GRT-0116) when only sizing and hold buffers had changed; the detailed
# router then resolves it, and its violation count below decides.
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/5_3_congestion.rpt

# Nets with a wide-wire rule (the link trunk) are routed again on their own guides. The detailed
# router reads the wire of a net that it keeps at the layer's default width, and skips the rule's
# width stored in it, so on run R7 it laid a new 0.024 um M5 wire 0.024 um from the trunk's 0.12 um
# wire, where the layer's spacing table asks 0.072 um. Neither its report nor drt::check_drc saw it,
# and the sign-off's routing check did. A net that it routes itself gets the rule's widths. Holding
# the trunk as a special net instead stopped the router with DRT-0053 (trial E7).
set wide_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wide_nets
  }
}
report_line 5_3_eco.rpt "nets with a wide-wire rule routed again on their guides: $wide_nets"
source flow/unrouted.tcl
report_line 5_3_eco.rpt "nets without wires before the detailed route: [llength [unrouted_nets $block]]"

# Nets that kept their wires also keep their route guides. The router reads the guides of
# every net, but in its first three passes it routes only the nets without wires and leaves
# the rest in place. Its later passes work only where violations are left, and there they
# may move the wires of neighbouring nets too.
set start [clock seconds]
detailed_route -output_drc $flow_dir/reports/5_3_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
report_line 5_3_eco.rpt [format "detailed route: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

set handle [open $flow_dir/reports/5_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
report_line 5_3_eco.rpt "routing violations: $violations"
# The router reports no violation for a net that it did not route at all (run R15), so a net
# of two pins or more left without wire counts against the route too.
set unrouted [unrouted_nets $block]
report_line 5_3_eco.rpt "nets without wires after the detailed route: [llength $unrouted] [lrange $unrouted 0 9]"
incr violations [llength $unrouted]
set antennas [check_antennas -report_file $flow_dir/reports/5_3_antennas.txt]
report_line 5_3_eco.rpt "nets with antenna violations: $antennas"
save_database 5_3_eco

# A round is judged against the best database so far: the routed one, or the last round kept.
if {$round == 1} {
  set best [list $total_before $design_before $source_database $source_spef]
} else {
  set best $::env(FLOW_ECO_BEST)
}
lassign $best best_total best_design best_database best_spef

# A route that is not clean is not kept either; the repaired database stays for a look, and the
# best database so far goes on with its extraction. A round handed on was not kept, so it is not
# the best database even when it is this round's source.
if {$violations || $antennas} {
  file copy -force $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_failed.odb
  file copy -force $flow_dir/$best_database.odb $flow_dir/5_3_eco.odb
  file copy -force $flow_dir/$best_spef $flow_dir/5_3_eco.spef
  report_line 5_3_eco.rpt "repair rejected: the route left $violations violations and $antennas antenna nets (5_3_eco_failed.odb); $best_database.odb goes on, the best so far"
  exit
}

# extraction after the route, which rewrites the wires, so it follows the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
read_constraints
report_state "rerouted, extracted"
set total_after [violation_total]

# A repair that leaves the block worse than it found it is not kept: the routed database then
# goes on unchanged. On run R3 the first version of this stage met shift hold (-13.3 to +5.5 ps
# at FF), but setup fell from -64.3 to -164.1 ps on a new net that it could not time before the
# route.
# The rejected database is kept with its extraction for a look (trial R5E lost its own here).
# A round that improves the slacks but adds slew or capacitance violations, with a round left,
# is not kept but handed to the next round, which repairs them on its own extraction and is
# judged against the same best database. On run R13 the first round met hold at FF (-7.9 to
# +3.6 ps) and setup (+0.4 to +3.3 ps) but left 2 slew pins, and was rejected, so the unrepaired
# hold miss went on to sign-off.
set design_after [design_violation_count]
set kept [expr {$total_after >= $best_total && $design_after <= $best_design}]
set handed_on [expr {!$kept && $round < $eco_rounds && $total_after >= $total_before && $total_after >= $best_total}]
if {$kept} {
  report_line 5_3_eco.rpt [format "repair kept: shortfalls sum to %.1f ps after it, %.1f ps before (%.1f ps in %s.odb, the best so far), slew and capacitance violations %d after it, %d in %s.odb" \
    $total_after $total_before $best_total $best_database $design_after $best_design $best_database]
  set best [list $total_after $design_after 5_3_eco_$round 5_3_eco_$round.spef]
} elseif {$handed_on} {
  report_line 5_3_eco.rpt [format "repair not kept but handed to round %d: shortfalls sum to %.1f ps after it, %.1f ps before (%.1f ps in %s.odb, the best so far), slew and capacitance violations %d after it, %d in %s.odb" \
    [expr {$round + 1}] $total_after $total_before $best_total $best_database $design_after $best_design $best_database]
} else {
  report_line 5_3_eco.rpt [format "repair rejected: shortfalls sum to %.1f ps after it, %.1f ps before (%.1f ps in %s.odb, the best so far), slew and capacitance violations %d after it, %d in %s.odb; %s.odb goes on (5_3_eco_rejected.odb)" \
    $total_after $total_before $best_total $best_database $design_after $best_design $best_database $best_database]
  file copy -force $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_rejected.odb
  file copy -force $flow_dir/5_3_eco.spef $flow_dir/5_3_eco_rejected.spef
  file copy -force $flow_dir/$best_database.odb $flow_dir/5_3_eco.odb
  file copy -force $flow_dir/$best_spef $flow_dir/5_3_eco.spef
}

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 5_3_eco.rpt [string trim $area]

# Another round, in a session of its own, when this one was kept and left a violation. On R5's
# routed database one round left setup at -1.4 ps at SS (trial E3): the resized cells' nets,
# routed again, came out 6.7 ps slower than their old wires, which the repair had timed. A round
# changes fewer nets than the one before it, so its error is smaller.
if {$handed_on || ($kept && $round < $eco_rounds && ($total_after < 0.0 || $design_after > 0))} {
  file copy -force $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_$round.odb
  file copy -force $flow_dir/5_3_eco.spef $flow_dir/5_3_eco_$round.spef
  set ::env(FLOW_ECO_ROUND) [expr {$round + 1}]
  set ::env(FLOW_ECO_BEST) $best
  set log $flow_dir/logs/5_3_eco_round[expr {$round + 1}].log
  if {[catch {exec openroad -no_init -exit -threads $::env(FLOW_THREADS) flow/eco.tcl > $log 2>@1} message]} {
    error "repair after routing, round [expr {$round + 1}] failed (see $log): $message"
  }
}
