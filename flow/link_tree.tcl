# The link clock's distribution, from the tree's root to the leaf drivers, built here rather than
# by the tree builder (specification, Clocks). Sourced by cts.tcl after the leaf drivers are placed
# and the SRAM clock pins are off the net, so that the clk_link net's loads are the leaf drivers'
# clock inputs alone.
#
# Structure, the same depth to every leaf driver:
#   root        one buffer at the centre of the core, fed by the trunk;
#   level 1..n  the core, and then each box, is cut in four at its middle, and each box that
#               holds leaf drivers gets a buffer at its middle, fed from the buffer of the box it
#               was cut from (level 1 from the root), so that the wires of a level match;
#   cluster     the leaf drivers of each last-level box are split in halves across the longer
#               side of their box until a group has at most link_tree_cluster_sinks within
#               link_tree_cluster_span um (half perimeter), and each group gets a buffer at
#               its centre, fed from the box's buffer. A last-level box with more than
#               link_tree_box_clusters clusters gets as many buffers side by side, on the same
#               parent, as give each at most that many.
# A point that falls on a macro (with its halo) moves to the nearest side of it. Cell sizes are
# set per level, and the balancing passes in cts.tcl then step a box's or a cluster's buffer one
# size up or down from the measured arrivals.

proc link_tree_point_clear {x y} {
  global block macro_halo
  set halo [dbu [expr {$macro_halo + 1.0}]]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]; set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]; set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    # nearest side that lies inside the core
    set best ""
    foreach {side nx ny} [list w $x0 $y e $x1 $y s $x $y0 n $x $y1] {
      if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# one buffer of the tree, named by its place in it, driving a new net
proc link_tree_buffer {name master x y input_net} {
  global block link_tree_cells
  lassign [link_tree_point_clear $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend link_tree_cells $inst
  return $net
}

proc link_tree_centre {points} {
  return [centre $points]
}

# the four quarters of a box, cut at its middle, with the points that each holds; a point on a
# cut belongs to the upper or right quarter
proc link_tree_quarters {box points} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  set quarters {}
  foreach sub [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
    lassign $sub sx0 sy0 sx1 sy1
    set inside {}
    foreach point $points {
      lassign $point iterm px py
      if {$px < $sx0 || $py < $sy0} continue
      if {($px >= $sx1 && $sx1 != $x1) || ($py >= $sy1 && $sy1 != $y1)} continue
      lappend inside $point
    }
    lappend quarters $sub $inside
  }
  return $quarters
}

# box: x0 y0 x1 y1 in dbu; points: {iterm x y} inside it; the box's buffer is fed from parent_net
proc link_tree_node {name level box points parent_net} {
  global link_tree_level_buffers link_tree_cluster_buffer link_tree_boxes link_tree_clusters link_tree_box_clusters link_tree_beside_parent
  # the box's buffer at the box's middle, so that the wires of one level match, or, for a level
  # named in link_tree_beside_parent, beside its parent's buffer, so that the parent drives short
  # wires and each buffer of the level drives its own long one
  lassign $box bx0 by0 bx1 by1
  set x [expr {($bx0 + $bx1) / 2}]
  set y [expr {($by0 + $by1) / 2}]
  if {$level in $link_tree_beside_parent} {
    lassign [[link_tree_driver $parent_net] getLocation] x y
  }
  set master [lindex $link_tree_level_buffers [expr {$level - 1}]]
  set net [link_tree_buffer $name $master $x $y $parent_net]
  if {$level < [llength $link_tree_level_buffers]} {
    set quarter 0
    foreach {sub inside} [link_tree_quarters $box $points] {
      incr quarter
      if {[llength $inside]} {
        link_tree_node ${name}_$quarter [expr {$level + 1}] $sub $inside $net
      }
    }
  } else {
    # last level: clusters of leaf drivers, and a box with more clusters than
    # link_tree_box_clusters gets more buffers side by side, each for an equal share of them in
    # order along the box's longer side, each at the centre of its share
    set clusters [link_tree_split $points]
    set parts [expr {max(1, int(ceil([llength $clusters] / double($link_tree_box_clusters))))}]
    set centres [lmap group $clusters { list $group {*}[link_tree_centre $group] }]
    set index [expr {($bx1 - $bx0) >= ($by1 - $by0) ? 1 : 2}]
    set centres [lsort -integer -index $index $centres]
    set count 0
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $centres] / $parts}]
      set last [expr {($part + 1) * [llength $centres] / $parts - 1}]
      set share [lrange $centres $first $last]
      if {$parts == 1} {
        set part_net $net
      } else {
        set sx 0; set sy 0
        foreach entry $share { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
        set px [expr {round($sx / double([llength $share]))}]
        set py [expr {round($sy / double([llength $share]))}]
        if {$part == 0} {
          # the box's own buffer takes the first share
          set inst [link_tree_driver $net]
          lassign [link_tree_point_clear $px $py] px py
          $inst setLocation $px $py
          set part_net $net
        } else {
          set part_net [link_tree_buffer ${name}_p[expr {$part + 1}] $master $px $py $parent_net]
        }
      }
      lappend link_tree_boxes [$part_net getName]
      foreach entry $share {
        lassign $entry group cx cy
        set cluster_net [link_tree_buffer ${name}_c[incr count] $link_tree_cluster_buffer $cx $cy $part_net]
        lappend link_tree_clusters [$cluster_net getName]
        foreach point $group {
          set sink [lindex $point 0]
          $sink disconnect
          $sink connect $cluster_net
        }
      }
    }
  }
}

# split_sinks with the cluster's own limits
proc link_tree_split {points} {
  global leaf_sinks_max leaf_span_max link_tree_cluster_sinks link_tree_cluster_span
  set saved [list $leaf_sinks_max $leaf_span_max]
  set leaf_sinks_max $link_tree_cluster_sinks
  set leaf_span_max $link_tree_cluster_span
  set groups [split_sinks $points]
  lassign $saved leaf_sinks_max leaf_span_max
  return $groups
}

proc link_tree_build {} {
  global block clock_link_port link_tree_root_buffer link_tree_cells link_tree_boxes link_tree_clusters link_tree_leaves
  set link_tree_cells {}
  set link_tree_leaves {}
  set link_tree_boxes {}
  set link_tree_clusters {}
  set link_net [$block findNet $clock_link_port]
  set points {}
  foreach iterm [$link_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend link_tree_leaves [[$output getNet] getName] }
    }
  }
  if {![llength $points]} { error "no leaf driver on $clock_link_port" }
  set core [$block getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  # the root at the core's centre, fed by the port's net (the trunk, once the input buffer is in)
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set root_net [link_tree_buffer clk_link_root $link_tree_root_buffer $x $y $link_net]
  set quarter 0
  foreach {sub inside} [link_tree_quarters $box $points] {
    incr quarter
    if {[llength $inside]} {
      link_tree_node clk_link_tree_$quarter 1 $sub $inside $root_net
    }
  }
  return [llength $points]
}

# The register clock pins below a tree net, through the tree's buffers and the leaf drivers.
proc link_tree_flops {net} {
  global link_tree_flop_cache
  set name [$net getName]
  if {[info exists link_tree_flop_cache($name)]} { return $link_tree_flop_cache($name) }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[link_tree_flops [$output getNet]] }
      }
    } elseif {[$master getName] ne $::macro_master} {
      lappend pins [sta_pin $iterm]
    }
  }
  set link_tree_flop_cache($name) $pins
  return $pins
}

# earliest and latest slow arrival at the registers below a tree net
proc link_tree_net_times {name} {
  global block
  set earliest ""
  set latest ""
  foreach pin [link_tree_flops [$block findNet $name]] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  if {$latest eq ""} { error "no timed register below link tree net $name" }
  return [list $earliest $latest]
}

# One balancing pass over a set of tree nets (the clusters' or the leaf drivers' outputs): each
# net's latest slow arrival at the registers below it is compared with the mean of those over the
# set, and its driver moves one size up when it is later by more than the tolerance, or one size
# down when earlier. A net whose earliest register is more than link_tree_skew_aim before the
# set's latest register also moves one size down.
proc link_tree_balance {nets tolerance} {
  global block link_tree_sizes link_tree_gate_sizes link_tree_skew_aim
  set times {}
  foreach name $nets {
    dict set times $name [link_tree_net_times $name]
  }
  set lates [lmap pair [dict values $times] { lindex $pair 1 }]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set highest [tcl::mathfunc::max {*}$lates]
  set up 0; set down 0
  dict for {name pair} $times {
    lassign $pair early time
    set driver [link_tree_driver [$block findNet $name]]
    set master [[$driver getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $link_tree_gate_sizes : $link_tree_sizes}]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} { error "link tree cell [$driver getName] is $master, not one of its sizes" }
    if {$time > $mean + $tolerance && $index < [llength $sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr up
    } elseif {($time < $mean - $tolerance || $early < $highest - $link_tree_skew_aim) && $index > 0} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      incr down
    }
  }
  return [list $mean [tcl::mathfunc::min {*}$lates] $highest $up $down]
}

proc link_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}
