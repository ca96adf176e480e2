source flow/load.tcl
load_database 2_1_floorplan
file delete $flow_dir/reports/2_2_scan_swap.rpt

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop gets its scan twin of the same drive and Vt. The twin has two more pins, which
# dbInst swapMaster refuses, so each flop is rebuilt under its own name.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, each scan input takes the flop's own
  # output, so that no input floats and every timing check stays constrained.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# what stays out of the chains
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}
report_line 2_2_scan_swap.rpt "scan flops $swapped, cell area with taps [format %.1f $cell_area] um2"
report_line 2_2_scan_swap.rpt "left out of the chains: [llength $kept]"
foreach line $kept { report_line 2_2_scan_swap.rpt "  $line" }

save_database 2_2_scan_swap
