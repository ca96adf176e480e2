# Writes a copy of the placed database with one planted fault, for the checker's own test.
source flow/settings.tcl
read_db $::env(FAULT_INPUT_DB)
set block [ord::get_db_block]
switch $::env(FAULT) {
  macro_rotated {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} break
    }
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
  pin_moved {
    set pin [lindex [[$block findBTerm br_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set y [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
  }
  channel_cell {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} break
    }
    set box [$inst getBBox]
    set channel [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
    foreach flop [$block getInsts] {
      if {[string match SDF* [[$flop getMaster] getName]]} break
    }
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $channel / 2 : [$box xMin] - $channel / 2}]
    $flop setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_OUTPUT_DB)
