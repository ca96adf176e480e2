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

# The output register drives the bridge pins on the east edge, and its clock gates take the
# late br_ready. Placed freely it sat among the staging slots, up to 130 um from its pins (run
# R1: br_data output setup -62 ps, and the gates' br_ready enable -170 ps). Each of its
# registers is put beside its own pin, in columns between the macros and the east edge, and
# held there while the rest is placed around it. (The placer's regions failed here:
# GPL-0305 with a negative utilisation in the region.)
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $output_register_pattern $name]} continue
  if {![regexp {\.(br_[a-z]+(\[[0-9]+\])?)\$} $name -> port]} { error "no port for $name" }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port for $name" }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lappend output_registers [list $inst $pin_y]
}
if {![llength $output_registers]} { error "no instance matches $output_register_pattern" }
set column 0
foreach entry [lsort -integer -index 1 $output_registers] {
  lassign $entry inst pin_y
  set x [expr {[$core xMax] - round(($column + 1) * $output_register_column_pitch * [$block getDbUnitsPerMicron])}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set column [expr {($column + 1) % $output_register_columns}]
}
report_line 3_1_global_place.rpt [format "output register: %d cells held beside their pins on the east edge" \
  [llength $output_registers]]

# br_ready reaches the output register's clock gate, br_valid, br_channel and the staging pops.
# With the register at the east edge the placer put the gates between br_ready and the clock
# gate's enable among the staging slots, and br_ready crossed the block twice (setup -146 ps
# after the tree). Those gates are held beside the br_ready pin as well, and so are the gates
# between br_ready and br_valid and br_channel, whose arbiter gates sat among the staging slots
# with 42 fF of wire to the east edge (run R3, setup -64.7 ps).
set ready_cone [get_fanout -from [get_ports $output_ready_port] -only_cells -flat]
set held_inputs {}
foreach entry $output_registers {
  set inst [lindex $entry 0]
  if {[regexp {\.(br_valid|br_channel)} [$inst getName]]} {
    lappend held_inputs [get_pins [$inst getName]/D]
  }
}
# The cells are taken in order of name. An lsort of the timer's objects orders them by their
# handles, which spell memory addresses, so the held cells' order, and with it the whole
# placement, changed from one run to another (release 1.0's rebuild, Runs).
set enable_cone {}
foreach cell [concat [get_fanin -to [get_pins $output_gate_enable] -only_cells -flat] \
    [get_fanin -to $held_inputs -only_cells -flat]] {
  dict set enable_cone [get_full_name $cell] $cell
}
set enable_cone [lmap name [lsort [dict keys $enable_cone]] { dict get $enable_cone $name }]
set ready_y [lindex [[$block findBTerm $output_ready_port] getFirstPinLocation] 2]
set ready_cells {}
foreach cell $enable_cone {
  if {[lsearch -exact $ready_cone $cell] < 0} continue
  # registers, clock gates, and the top instance that stands for the ports
  if {[get_full_name $cell] eq "" || [regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} continue
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} { error "[get_full_name $cell] is not in the database" }
  lappend ready_cells $inst
}
if {![llength $ready_cells]} { error "no gate between $output_ready_port and $output_gate_enable" }
set offset 0
foreach inst $ready_cells {
  set x [expr {[$core xMax] - round(($output_register_columns + 1) * $output_register_column_pitch * [$block getDbUnitsPerMicron]) - $offset}]
  $inst setLocation $x $ready_y
  $inst setPlacementStatus FIRM
  lappend output_registers [list $inst $ready_y]
  incr offset [[$inst getMaster] getWidth]
}
report_line 3_1_global_place.rpt "gates from $output_ready_port to the output clock gate's enable, br_valid and br_channel held beside its pin: [llength $ready_cells]"

utl::teeStringBegin
global_placement -density $place_density -overflow $place_overflow -timing_driven
set log [utl::teeStringEnd]
foreach entry $output_registers { [lindex $entry 0] setPlacementStatus PLACED }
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
