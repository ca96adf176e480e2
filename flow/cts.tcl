set flow_corners {slow fast}
source flow/load.tcl
load_database 3_4_detail_place
read_constraints
check_constraints
file delete $flow_dir/reports/4_1_cts.rpt
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# pin channels open for the hold buffers of the macro inputs
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# Leaf level of the link tree: every register hangs on a leaf driver next to it, either a
# clone of its clock gate or, for a free-running register, a leaf buffer, so that gated and
# free registers sit one cell below the distribution and no tree is built under a gate.
# Sinks are split in halves across the longer side of their box until a group has at most
# leaf_sinks_max sinks within leaf_span_max um (half perimeter).
proc split_sinks {points} {
  global leaf_sinks_max leaf_span_max
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $leaf_sinks_max && [um [expr {$width + $height}]] <= $leaf_span_max} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc centre {points} {
  set sx 0; set sy 0
  foreach point $points { set sx [expr {$sx + [lindex $point 1]}]; set sy [expr {$sy + [lindex $point 2]}] }
  return [list [expr {round($sx / double([llength $points]))}] [expr {round($sy / double([llength $points]))}]]
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  return $points
}

set link_net [$block findNet $clock_link_port]
set gate_master [[ord::get_db] findMaster $leaf_gate_master]
set buffer_master [[ord::get_db] findMaster $leaf_buffer_master]

# gated registers: one gate clone per leaf cluster
set gate_count 0
foreach iterm [$link_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set gclk [[$inst findITerm GCLK] getNet]
  set groups [split_sinks [sink_points $gclk]]
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [centre [lindex $groups $i]] x y
    if {$i == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone$i]
      foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set net [odb::dbNet_create $block [$gclk getName]_clone$i]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach point [lindex $groups $i] {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gate_count
  }
}

# free registers: one leaf buffer per cluster
set points {}
foreach iterm [$link_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]] || [$master getName] eq $macro_master} continue
  lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
}
set buffer_count 0
foreach group [split_sinks $points] {
  lassign [centre $group] x y
  set name clk_link_leaf_[incr buffer_count]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $link_net
  [$buffer findITerm Y] connect $net
  foreach point $group {
    set sink [lindex $point 0]
    $sink disconnect
    $sink connect $net
  }
}
global_connect
detailed_placement -max_displacement $legalise_displacement
report_line 4_1_cts.rpt "link leaf drivers: $gate_count gate clones, $buffer_count leaf buffers"

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, so their clock pins are taken off the net here and hung on the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_link_port} {
      error "[$inst getName]/$pin is not on $clock_link_port"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
report_line 4_1_cts.rpt "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# The tree builder builds the fabric tree alone, on the nets named here, with one tree below
# each of its clock gates. The link tree's distribution is the project's own (link_tree.tcl).
set tree_nets {}
set pending [list [$block findNet $clock_fabric_port]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
report_line 4_1_cts.rpt "nets given to the tree builder: [llength $tree_nets]"

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter -apply_ndr none

source flow/link_tree.tcl
set leaf_driver_count [link_tree_build]
report_line 4_1_cts.rpt [format "link distribution: root, %d levels of boxes (%s), %d boxes at the last level, %d clusters for %d leaf drivers" \
  [llength $link_tree_level_buffers] [join [lmap master $link_tree_level_buffers { string map {_ASAP7_75t_SL {}} $master }] {, }] \
  [llength $link_tree_boxes] [llength $link_tree_clusters] $leaf_driver_count]

# The tree's root stands where its sinks are, far from the corner pin, and the port's driver
# would take the whole wire to it. An input buffer at each clock pin drives that trunk instead.
foreach port [list $clock_link_port $clock_fabric_port] {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -net $port -buffer_cell $clock_input_buffer -buffer_name ${port}_input_buffer \
    -location [list [um $x] [um $y]]
  set loads [[$block findNet $port] getITerms]
  if {[llength $loads] != 1} { error "$port drives [llength $loads] pins after its input buffer" }
  # the port's net and the trunk are clock nets, estimated with the clock wires' resistance and
  # capacitance; the trunk was left a signal net, estimated 28 ps later at its root
  [$block findNet $port] setSigType CLOCK
  [[[[lindex $loads 0] getInst] findITerm Y] getNet] setSigType CLOCK
}

# The link clock's trunk, from its input buffer to the tree's root, is the longest clock wire.
# Its vertical runs are drawn five tracks wide on M5 and M7, the next width those layers allow,
# for a fifth of the resistance. A wide M6 wire cannot pass the supply straps' via stacks,
# whose pads stand 0.27 um apart where it needs 0.304 um, so M6 keeps its width at double
# spacing. At double spacing (runs R3 and R5) the router takes the trunk's horizontal run down to
# M4 under the strap columns. Minimum spacing on M6 kept it on M6 when the trunk alone was routed
# again on R3's routed block (13.8 ps earlier at the root, SS), but the whole flow with it (run
# R6, six threads) did not converge in detailed routing: 3 violations were left after 14
# optimisation passes and three hours, where they were not located. It stays out until it routes.
create_ndr -name $clock_trunk_rule -width {M5 0.12 M6 0.032 M7 0.16} -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk [[[[lindex [[$block findNet $clock_link_port] getITerms] 0] getInst] findITerm Y] getNet]
$trunk setNonDefaultRule [$block findNonDefaultRule $clock_trunk_rule]
report_line 4_1_cts.rpt "trunk [$trunk getName] to [llength [$trunk getITerms]] pins, rule $clock_trunk_rule"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late slow-corner arrival of the clock's rising edge at a pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$arrival eq "" || $time > $arrival} { set arrival $time }
  }
  $paths finish
  return $arrival
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The distribution's balancing: the last-level boxes first, then the clusters, then the leaf
# drivers, each cell stepped one size a pass towards the mean of its set (link_tree.tcl).
# A pass is kept only if it lowers the latest link register plus half of the skew beyond
# link_tree_skew_aim; the sizes of the best pass are put back at the end.
proc link_tree_sized {} {
  global link_tree_cells link_tree_leaves block
  return [concat $link_tree_cells [lmap name $link_tree_leaves { link_tree_driver [$block findNet $name] }]]
}
proc link_tree_masters {} {
  return [lmap inst [link_tree_sized] { [$inst getMaster] getName }]
}
proc link_tree_restore {masters} {
  foreach inst [link_tree_sized] master $masters {
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  }
}
# the balancing's measure: the latest link register, plus half of the skew beyond its aim
proc link_tree_spread {} {
  global link_tree_boxes
  set pairs [lmap name $link_tree_boxes { link_tree_net_times $name }]
  set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
  return [list $earliest $latest]
}
proc link_tree_cost {spread} {
  global link_tree_skew_aim
  lassign $spread earliest latest
  return [expr {$latest + 0.5 * max(0.0, $latest - $earliest - $link_tree_skew_aim)}]
}
proc link_tree_balance_all {label kinds passes} {
  global link_tree_boxes link_tree_clusters link_tree_leaves link_tree_balance_tolerance
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set spread [link_tree_spread]
  set best [list [link_tree_cost $spread] [link_tree_masters]]
  report_line 4_1_cts.rpt [format "link distribution %s: registers at %.1f to %.1f ps" $label {*}$spread]
  foreach kind $kinds {
    set nets [set link_tree_$kind]
    for {set pass 1} {$pass <= $passes} {incr pass} {
      lassign [link_tree_balance $nets $link_tree_balance_tolerance] mean low high up down
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set spread [link_tree_spread]
      report_line 4_1_cts.rpt [format "link distribution %s pass %d: latest registers per net %.1f to %.1f ps, mean %.1f ps; %d sized up, %d down; registers at %.1f to %.1f ps" \
        $kind $pass $low $high $mean $up $down {*}$spread]
      if {[link_tree_cost $spread] < [lindex $best 0]} { set best [list [link_tree_cost $spread] [link_tree_masters]] }
      if {!$up && !$down} break
    }
    link_tree_restore [lindex $best 1]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  report_line 4_1_cts.rpt [format "link distribution kept: registers at %.1f to %.1f ps" {*}[link_tree_spread]]
}
link_tree_balance_all "as built" $link_tree_balance_kinds $link_tree_balance_passes
estimate_parasitics -placement
sta::worst_slack_cmd max

# Registers that drive an SRAM's inputs, with their mean clock arrival.
proc driver_arrival {inst} {
  set times {}
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {[get_property $cell ref_name] eq $::macro_master} continue
    foreach clock [get_pins -of_objects $cell -filter "is_register_clock"] {
      set arrival [clock_arrival $clock]
      if {$arrival ne ""} { lappend times $arrival }
    }
  }
  if {![llength $times]} { error "no register drives [$inst getName]" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Tree nets that the SRAMs may hang on, with the slow arrival at each driver and its place.
proc refresh_tree_arrivals {} {
  global tree_nets
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name data} $tree_nets {
    set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
    dict set tree_nets $name [lreplace $data 0 0 [clock_arrival $driver]]
  }
}

# The SRAMs hang from a branch of their own, so that their buffers' wires load no register's
# clock: the root drives one more buffer beside it, and that buffer drives every SRAM's buffer.
# Hung from the register tree's nets, the SRAM buffers put 7 to 11 ps on the latest register on
# three placements, and one on the trunk put 100 ps on every register. With a buffer for each
# macro row in between, the SRAMs of the north row were clocked up to 29 ps after their input
# registers, while those on the branch buffer itself led theirs by 52 to 55 ps.
set root_net [[[$block findInst clk_link_root] findITerm Y] getNet]
lassign [[$block findInst clk_link_root] getLocation] root_x root_y
set sram_net [link_tree_buffer clk_link_sram $sram_branch_buffer $root_x $root_y $root_net]
set tree_nets [dict create [$sram_net getName] [list 0.0 $root_x $root_y]]
refresh_tree_arrivals
report_line 4_1_cts.rpt "SRAM branch: [$sram_net getName], [format %.1f [lindex [dict get $tree_nets [$sram_net getName]] 0]] ps at its driver"

# Each SRAM gets one buffer of its own beside its clock pins, fed from the tree net that
# brings both pins closest to about 50 ps before the registers that drive the SRAM. A first
# choice from an estimate per um is corrected from the measured arrival in a few passes.
proc nearest_tree_net {wanted x y {skip {}}} {
  global tree_nets
  set best ""
  dict for {name data} $tree_nets {
    if {$name in $skip} continue
    set miss [expr {abs([tree_net_estimate $name $x $y] - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $name $miss] }
  }
  return [lindex $best 0]
}

# estimated arrival at a point fed from a tree net
proc tree_net_estimate {name x y} {
  global tree_nets clock_wire_delay_per_um
  lassign [dict get $tree_nets $name] arrival net_x net_y
  return [expr {$arrival + [um [expr {abs($net_x - $x) + abs($net_y - $y)}]] * $clock_wire_delay_per_um}]
}

set hung {}
set hang_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set target [expr {[driver_arrival $inst] - $sram_clock_lead}]
  lassign [[$inst findITerm [lindex $macro_clock_pins 0]] getAvgXY] found pin_x pin_y
  set buffer_x [expr {[[$inst getBBox] xMin] - [dbu $sram_buffer_offset]}]
  set net_name [nearest_tree_net [expr {$target - $sram_buffer_delay}] $buffer_x $pin_y]
  set buffer_name sram_clkbuf_[incr hang_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${buffer_name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $leaf
  foreach pin $macro_clock_pins { [$inst findITerm $pin] connect $leaf }
  dict set hung $inst [list $buffer $target]
}

# Each pass measures every SRAM, keeps what each tree net gave, and moves a buffer that is
# off by more than the tolerance to a net not yet tried; the best net tried is kept at the end.
set tried {}
for {set pass 1} {$pass <= $sram_hang_passes} {incr pass} {
  refresh_tree_arrivals
  set moved 0
  dict for {inst data} $hung {
    lassign $data buffer target
    set input [$buffer findITerm A]
    set net_name [[$input getNet] getName]
    set miss [expr {[clock_arrival [get_pins [$inst getName]/[lindex $macro_clock_pins 0]]] - $target}]
    dict lappend tried $inst [list $net_name $miss]
    if {abs($miss) <= $sram_hang_tolerance} continue
    lassign [$buffer getLocation] x y
    set skip [lmap entry [dict get $tried $inst] { lindex $entry 0 }]
    set better [nearest_tree_net [expr {[tree_net_estimate $net_name $x $y] - $miss}] $x $y $skip]
    # every net of the SRAM branch tried: the best is kept below
    if {$better eq ""} continue
    $input disconnect
    $input connect [$block findNet $better]
    incr moved
  }
  report_line 4_1_cts.rpt "SRAM clock pass $pass: $moved buffers moved to another tree net"
  if {!$moved} break
}
if {$moved} {
  refresh_tree_arrivals
  dict for {inst data} $hung {
    lassign $data buffer target
    set input [$buffer findITerm A]
    set miss [expr {[clock_arrival [get_pins [$inst getName]/[lindex $macro_clock_pins 0]]] - $target}]
    dict lappend tried $inst [list [[$input getNet] getName] $miss]
    set best [lindex [lsort -real -index 1 [lmap entry [dict get $tried $inst] { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] }]] 0 0]
    if {$best ne [[$input getNet] getName]} {
      $input disconnect
      $input connect [$block findNet $best]
    }
  }
}

# the SRAM buffers load the tree nets they hang from, so the distribution is balanced again
link_tree_balance_all "with the SRAM buffers" $link_tree_rebalance_kinds $link_tree_rebalance_passes

# An SRAM whose clock still leads its input registers by more than the window takes that time
# from their setup, so its buffer gets delay buffers in front until it is inside.
lassign $sram_lead_window lead_min lead_max
set delay_count 0
for {set pass 1} {$pass <= $sram_delay_passes} {incr pass} {
  refresh_tree_arrivals
  set added 0
  dict for {inst data} $hung {
    lassign $data buffer target
    set lead [expr {[driver_arrival $inst] - [clock_arrival [get_pins [$inst getName]/[lindex $macro_clock_pins 0]]]}]
    if {$lead <= $lead_max} continue
    set name sram_clkdelay_[incr delay_count]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_buffer] $name]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    incr added
  }
  report_line 4_1_cts.rpt "SRAM lead pass $pass: $added delay buffers added"
  if {!$added} break
}

# The port budgets count from the mean clock arrival of the registers, so every link port
# register is brought within a window of that mean. An early register moves onto a new leaf,
# a buffer fed from its old one, and a register still early after that moves again.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports $link_input_ports] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports $link_output_ports] -startpoints_only -only_cells -flat]] {
  if {[get_property $cell ref_name] eq $macro_master || ![llength [get_pins -of_objects $cell -filter "is_register_clock"]]} continue
  dict set port_registers [get_full_name $cell] $cell
}
# in order of name, so that the new leaves do not follow the timer's order of objects
set port_registers [lmap name [lsort [dict keys $port_registers]] { sta::sta_to_db_inst [dict get $port_registers $name] }]
report_line 4_1_cts.rpt "link port registers: [llength $port_registers]"

proc link_mean {} {
  set times {}
  foreach cell [all_registers -clock [get_clocks $::clock_link_port]] {
    if {[get_property $cell ref_name] eq $::macro_master} continue
    lappend times [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock"]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set port_buffer_count 0
for {set pass 1} {$pass <= $port_register_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [link_mean]
  set early {}
  set late 0
  foreach inst $port_registers {
    set clock [$inst findITerm CLK]
    set arrival [clock_arrival [sta_pin $clock]]
    if {$arrival < $mean - $port_register_window} {
      dict lappend early [[$clock getNet] getName] $clock
    } elseif {$arrival > $mean + $port_register_window} {
      incr late
    }
  }
  set moved 0
  dict for {leaf clocks} $early {
    set sx 0; set sy 0
    foreach clock $clocks {
      lassign [[$clock getInst] getLocation] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set name port_clkbuf_[incr port_buffer_count]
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
  report_line 4_1_cts.rpt [format "port register pass %d: mean %.1f ps, %d early moved to %d new leaves, %d late" \
    $pass $mean $moved [dict size $early] $late]
  if {!$moved} break
}

# Scan chains keep their flops but are put in order of clock arrival, latest first, one leaf
# net after another, so that each shift hop is captured no later than it is launched. Stitched
# by location alone, four fifths of the hold misses after the tree were shift hops between
# leaves that arrive up to 80 ps apart.
refresh_tree_arrivals
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set chain_file [open $flow_dir/scan_chains.txt]
set members {}
foreach line [split [read $chain_file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line number clock scan_in scan_out position name
  if {![dict exists $scan_flops $name]} { error "scan flop $name is not in the database" }
  set inst [dict get $scan_flops $name]
  dict lappend members $number $inst
  dict set chain_clocks $number $clock
}
close $chain_file

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set chain_file [open $flow_dir/scan_chains_cts.txt w]
puts $chain_file "# chain clock scan_in scan_out position instance"
dict for {number chain} $members {
  set input_net [[[lindex $chain 0] findITerm SI] getNet]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set out_driver [driver_of [$out_port getNet]]
  if {$out_driver eq ""} { error "scan_out\[$number\] has no driver" }

  # leaves by mean arrival, latest first, and a walk to the nearest flop within each leaf
  set leaves {}
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf insts} $leaves {
    set times [lmap inst $insts { clock_arrival [get_pins [$inst getName]/CLK] }]
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  set order {}
  lassign [[lindex $chain 0] getLocation] x y
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best $i; set best_distance $distance }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }

  # a chain never ends on a synchroniser stage
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match $sync_pattern [[lindex $order $position] getName]]} break
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  set net $input_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "$number [dict get $chain_clocks $number] scan_in\[$number\] scan_out\[$number\] $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  if {[regexp {^BUF} [[[$out_driver getInst] getMaster] getName]]} {
    set port_input [[$out_driver getInst] findITerm A]
    $port_input disconnect
    $port_input connect $net
  } else {
    $out_port disconnect
    $out_port connect $net
  }
}
close $chain_file

# buffers left without loads by the new order
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
report_line 4_1_cts.rpt "scan chains ordered by clock arrival, $removed buffers left without loads removed"

# legal again with the new buffers, then the table of what was built
detailed_placement -max_displacement $legalise_displacement
check_legal_placement
check_macros
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pin [get_pins [$inst getName]/rclk]
  set drivers [driver_arrival $inst]
  report_line 4_1_cts.rpt [format "%-36s rclk %6.1f ps, registers driving it %6.1f ps, lead %5.1f ps" \
    [$inst getName] [clock_arrival $pin] $drivers [expr {$drivers - [clock_arrival $pin]}]]
}
foreach clock {clk_link clk_fabric} {
  set times {}
  foreach cell [all_registers -clock [get_clocks $clock]] {
    if {[get_property $cell ref_name] eq $macro_master} continue
    set arrival [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock"]]
    if {$arrival ne ""} { lappend times $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  report_line 4_1_cts.rpt [format "%-10s registers %d, slow arrival %.1f to %.1f ps, mean %.1f ps" \
    $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  if {$clock eq $clock_link_port} { set link_latest [tcl::mathfunc::max {*}$times] }
}

# The stage stops the run when the latest link register, corrected by the offset from this
# stage's estimate to the extraction, passes the bound, so that a miss shows here and not after
# routing. The database is kept under another name for reading.
if {[info exists ::env(FLOW_CLOCK_INSERTION_STOP)]} {
  set clock_insertion_stop $::env(FLOW_CLOCK_INSERTION_STOP)
  report_line 4_1_cts.rpt "bound from FLOW_CLOCK_INSERTION_STOP: $clock_insertion_stop ps"
}
set corrected [expr {$link_latest + $clock_estimate_offset}]
report_line 4_1_cts.rpt [format "clk_link latest register %.1f ps on the estimate, %.1f ps with the offset of %+.1f ps to the extraction; bound %.1f ps" \
  $link_latest $corrected $clock_estimate_offset $clock_insertion_stop]
if {$corrected > $clock_insertion_stop} {
  save_database 4_1_cts_stopped
  error [format "the link clock's latest register, %.1f ps with the offset to the extraction, passes the tree stage's bound of %.1f ps (database kept as 4_1_cts_stopped.odb)" \
    $corrected $clock_insertion_stop]
}
report_line 4_1_cts.rpt "setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps before repair"

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
report_line 4_1_cts.rpt [string trim $area]

report_line 4_1_cts.rpt [density_report]

save_database 4_1_cts
