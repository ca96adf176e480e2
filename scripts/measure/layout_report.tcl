source flow/settings.tcl
source scripts/measure/report_item.tcl
set database $::env(MEASURE_DB)
if {![file exists $database]} { give_up "no database $database" }
puts "layout_report: database $database"
set measured_on [file tail $database]

proc kind_of {master} {
  switch -glob [$master getType] {
    BLOCK* { return macro }
    CORE_WELLTAP - ENDCAP* { return tap }
    CORE_SPACER { return spacer }
    default { return cell }
  }
}

proc areas {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set totals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set kind [kind_of $master]
    dict incr totals ${kind}_count
    dict set totals ${kind}_area [expr {[dict exists $totals ${kind}_area] ? [dict get $totals ${kind}_area] + $area : $area}]
  }
  foreach kind {macro tap spacer cell} {
    if {![dict exists $totals ${kind}_area]} { dict set totals ${kind}_area 0.0 }
  }
  set core [$block getCoreArea]
  dict set totals core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  return $totals
}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set totals [areas $block]
set cell_area [dict get $totals cell_area]
set cell_count [dict get $totals cell_count]
if {$cell_count == 0 || [dict get $totals core_area] == 0} { give_up "$database holds no standard cells or no core" }

# hold buffers
# The hold repair (repair_timing -hold) names each buffer that it inserts hold and a number.
set hold_pattern $::env(MEASURE_HOLD_PATTERN)
set hold_limit $::env(MEASURE_HOLD_LIMIT)
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  if {![string match $hold_pattern [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  dict incr hold_masters [$master getName]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set share [expr {100 * $hold_area / $cell_area}]
set kinds [join [lmap {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 5] {format "%d %s" $count $master}] {, }]
item [expr {$share < $hold_limit}] hold_buffers [format "%d instances named %s, %.1f um2 of %.1f um2 standard cells, %.2f%%, limit %g%%%s" \
  $hold_count $hold_pattern $hold_area $cell_area $share $hold_limit \
  [expr {$hold_count ? " ($kinds)" : " (none found, so the share is 0)"}]]

# SLVT share of the standard cells, taps and spacers aside
set slvt_limit $::env(MEASURE_SLVT_LIMIT)
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind_of $master] ne "cell" || ![string match *_SL [$master getName]]} continue
  incr slvt_count
  set slvt_area [expr {$slvt_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set count_share [expr {100.0 * $slvt_count / $cell_count}]
set area_share [expr {100 * $slvt_area / $cell_area}]
item [expr {$count_share <= $slvt_limit}] slvt_share [format "%d of %d standard cells, %.1f%% by count, limit %g%%; %.1f%% by area" \
  $slvt_count $cell_count $count_share $slvt_limit $area_share]

# utilisation: no limit binds once the floorplan has set the outline
set utilisation [expr {100 * ($cell_area + [dict get $totals macro_area]) / [dict get $totals core_area]}]
set text [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2; taps %.1f um2 aside)" $utilisation \
  $cell_area [dict get $totals macro_area] [dict get $totals core_area] [dict get $totals tap_area]]
set floorplan $::env(MEASURE_FLOORPLAN_DB)
if {[file exists $floorplan]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set start [areas [[$floorplan_db getChip] getBlock]]
  append text [format ", %.1f%% at the floorplan (%s), against its starting %.0f%%" \
    [expr {100 * ([dict get $start cell_area] + [dict get $start macro_area]) / [dict get $start core_area]}] \
    [file tail $floorplan] [expr {100 * $core_utilisation}]]
} else {
  append text ", no floorplan database $floorplan to compare"
}
note utilisation "$text; no limit binds after the floorplan"

finish layout_report
