source flow/load.tcl
load_database 2_2_scan_swap
file delete $flow_dir/reports/2_3_pdn.rpt
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Two pairs of M9 straps run on the macro column pitch, one across each macro's M4 supply
# pins and one over the rows of the pin-access channel beside it, which no other strap
# reaches. Via stacks to the rails and the macros are kept a few cuts wide, so that they
# take few M3 to M7 tracks.
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set columns [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_pair_spacing [expr {$macro_width - 2 * $m9_inset - 2 * $m9_width}]
set macro_pair_offset [expr {fmod([lindex $columns 0] - $core_lx + $m9_inset, $column_pitch)}]
set channel_centre [expr {$macro_width + ($column_pitch - $macro_width) / 2}]
set channel_pair_offset [expr {fmod([lindex $columns 0] - $core_lx + $channel_centre - $m9_width - $m9_channel_spacing / 2, $column_pitch)}]

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $macro_pair_spacing -pitch $column_pitch -offset $macro_pair_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_channel_spacing -pitch $column_pitch -offset $channel_pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 3

# Horizontal M8 over the standard cells would lie on top of the rails and cut those of the
# other net off from M9, so the M8 straps run over the macros only, each centred on one of
# the macro's M4 supply bars of its own net.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains Core -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch $cut_pitch -max_columns 3
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch -max_columns 3

pdngen

# pdngen encloses each stack's one M5 to M6 cut on all four sides, which leaves an M6 pad 0.054 um
# high that needs 0.072 um to any wire, so that only 15% of the M6 tracks clear a strap column and
# the router drops wires to M4 there. The kit's VIA56 takes its place and the pad goes, so that the
# M6 shape is 0.032 um high and needs 0.032 um.
if {$pdn_stack_via56} {
  set via56 [[ord::get_db_tech] findVia VIA56]
  set pad_height 0.054
  set stack_vias 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set vias {}
      set pads {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
            lappend vias $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getDY] == round($pad_height * $dbu)} {
          lappend pads $box
        }
      }
      foreach box $vias {
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via56 $x $y $type
        incr stack_vias
      }
      foreach box $pads {
        odb::dbSBox_destroy $box
      }
    }
  }
  report_line 2_3_pdn.rpt "M5 to M6 vias of the stacks replaced by VIA56: $stack_vias"
}

# every supply pin on a net and every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $flow_dir/reports/2_3_pdn_$net.txt
}
report_line 2_3_pdn.rpt [format "M9 straps %.2f um, two pairs on a %.3f um pitch, offsets %.3f and %.3f um" $m9_width $column_pitch $macro_pair_offset $channel_pair_offset]
report_line 2_3_pdn.rpt [format "M8 straps %.2f um over the macros, pairs on a %.3f um pitch" $m8_width $m8_pitch]

save_database 2_3_pdn
