# Cell density in square windows slid over the core: cell area over the area that macros
# leave free. Windows that are mostly macro are skipped. Returns {density x y} of the
# densest window, its lower-left corner in um.
proc densest_window {window step} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / $dbu}]
  set y0 [expr {[$core yMin] / $dbu}]
  set columns [expr {int(ceil(([$core xMax] / $dbu - $x0) / $step))}]
  set rows [expr {int(ceil(([$core yMax] / $dbu - $y0) / $step))}]
  set cells [lrepeat [expr {$columns * $rows}] 0.0]
  set blocked [lrepeat [expr {$columns * $rows}] 0.0]

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / $dbu - $x0}]
    set ly [expr {[$box yMin] / $dbu - $y0}]
    set ux [expr {[$box xMax] / $dbu - $x0}]
    set uy [expr {[$box yMax] / $dbu - $y0}]
    if {[[$inst getMaster] isBlock]} {
      for {set column [expr {max(0, int($lx / $step))}]} {$column < $columns && $column * $step < $ux} {incr column} {
        for {set row [expr {max(0, int($ly / $step))}]} {$row < $rows && $row * $step < $uy} {incr row} {
          set width [expr {min($ux, ($column + 1) * $step) - max($lx, $column * $step)}]
          set height [expr {min($uy, ($row + 1) * $step) - max($ly, $row * $step)}]
          set index [expr {$row * $columns + $column}]
          lset blocked $index [expr {[lindex $blocked $index] + $width * $height}]
        }
      }
      continue
    }
    if {![$inst isPlaced]} continue
    set column [expr {min($columns - 1, max(0, int(($lx + $ux) / 2 / $step)))}]
    set row [expr {min($rows - 1, max(0, int(($ly + $uy) / 2 / $step)))}]
    set index [expr {$row * $columns + $column}]
    lset cells $index [expr {[lindex $cells $index] + ($ux - $lx) * ($uy - $ly)}]
  }

  set span [expr {int(round($window / $step))}]
  set best {0.0 0.0 0.0}
  for {set column 0} {$column + $span <= $columns} {incr column} {
    for {set row 0} {$row + $span <= $rows} {incr row} {
      set cell_area 0.0
      set free_area 0.0
      for {set i 0} {$i < $span} {incr i} {
        for {set j 0} {$j < $span} {incr j} {
          set index [expr {($row + $j) * $columns + $column + $i}]
          set cell_area [expr {$cell_area + [lindex $cells $index]}]
          set free_area [expr {$free_area + $step * $step - [lindex $blocked $index]}]
        }
      }
      if {$free_area < 0.25 * $window * $window} continue
      set density [expr {$cell_area / $free_area}]
      if {$density > [lindex $best 0]} {
        set best [list $density [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
      }
    }
  }
  return $best
}
