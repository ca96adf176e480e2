source flow/settings.tcl
source scripts/measure/report_item.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_TABLE_DB)
set output $::env(CLOCK_TABLE_OUTPUT)
set run $::env(CLOCK_TABLE_RUN)
set corners {slow typical fast}
set_thread_count $::env(FLOW_THREADS)

# inputs
if {![file exists $database]} { give_up "no database $database" }
foreach corner $corners {
  set spef($corner) $::env(CLOCK_TABLE_SPEF_[string toupper $corner])
  if {![file exists $spef($corner)]} { give_up "no parasitics $spef($corner) for the $corner corner" }
}
set measured_on "[file tail $database] with [join [lmap corner $corners {file tail $spef($corner)}] {, }]"
puts "clock_table: database $database"
puts "clock_table: parasitics [join [lmap corner $corners {set spef($corner)}] {, }]"

# libraries at each corner
# The flow's loader reads SS and FF only, and the port latencies need TT as well. The kit's RVT
# fast library has arcs that its slow one lacks (STA-1111), and the SRAM has one typical view,
# read at every corner (STA-1140).
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# design, parasitics, then the constraints, so that the port budgets count from the register
# nearest the mean arrival on the extracted wires
read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} { give_up "constraints: $line" }
sta::worst_slack_cmd max

# clock arrivals
# Late and early arrival of the rising clock at a pin, in ps from the clock edge, with the
# derates applied, as {clock {corner {late early}}}.
proc arrivals {pin} {
  set found {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      set key [list $clock $corner $side]
      if {![dict exists $found {*}$key]} {
        dict set found {*}$key $time
      } else {
        dict set found {*}$key [tcl::mathfunc::$side $time [dict get $found {*}$key]]
      }
    }
    $paths finish
  }
  return $found
}

# registers by clock, the SRAMs apart
set clock_of {}
set arrival {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq $macro_master} continue
  set found [arrivals $pin]
  set name [get_full_name $pin]
  if {[dict size $found] != 1} {
    lappend unclocked $name
    continue
  }
  set clock [lindex [dict keys $found] 0]
  dict set clock_of $name $clock
  dict set arrival $name [dict get $found $clock]
}
item [expr {![llength $unclocked]}] register_clocks \
  [expr {[llength $unclocked] ? "[llength $unclocked] registers with no single clock, first [lindex $unclocked 0]" : "[dict size $clock_of] registers, each on one clock"}]

set macros [get_cells -filter "ref_name == $macro_master"]
set sram_pins {}
set unclocked {}
foreach macro $macros {
  foreach port $macro_clock_pins {
    set name [get_full_name $macro]/$port
    set found [arrivals [get_pins $name]]
    if {![dict exists $found clk_link]} {
      lappend unclocked $name
      continue
    }
    lappend sram_pins $name
    dict set arrival $name [dict get $found clk_link]
  }
}
set expected [expr {[llength $macro_clock_pins] * [llength $macros]}]
item [expr {![llength $unclocked] && $expected > 0}] sram_clocks \
  [expr {[llength $unclocked] ? "[llength $unclocked] of $expected not clocked by clk_link, first [lindex $unclocked 0]" : "$expected of $expected clocked by clk_link"}]

proc late {pin corner} {
  return [dict get $::arrival $pin $corner max]
}

proc middle {pin corner} {
  return [expr {([dict get $::arrival $pin $corner max] + [dict get $::arrival $pin $corner min]) / 2}]
}

proc spread {pins corner {measure late}} {
  set times [lmap pin $pins { $measure $pin $corner }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# registers on each side of every SRAM clock pin
# Drivers are registers in the fan-in of the inputs whose setup arc the pin clocks; captures are
# registers in the fan-out of the read data, for rclk only.
set library_cell [lindex [get_lib_cells */$macro_master] 0]
set clocked_by {}
foreach arc_set [$library_cell timing_arc_sets] {
  if {[string match -nocase setup* [$arc_set role]]} {
    dict set clocked_by [[$arc_set to] name] [[$arc_set from] name]
  }
}
set lonely {}
foreach pin $sram_pins {
  set macro [file dirname $pin]
  set port [file tail $pin]
  set inputs {}
  dict for {data clock} $clocked_by {
    if {$clock eq $port} { lappend inputs {*}[get_pins $macro/$data] }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $clock_of $name]} { lappend drivers $name }
  }
  set captures {}
  if {$port eq "rclk"} {
    foreach end [get_fanout -from [get_pins $macro/rdata_out*] -endpoints_only -flat] {
      set name [get_full_name [$end instance]]/CLK
      if {[dict exists $clock_of $name]} { lappend captures $name }
    }
    if {![llength $captures]} { lappend lonely "$pin captures nothing" }
  }
  if {![llength $drivers]} { lappend lonely "$pin has no driving register" }
  dict set sides $pin [list $inputs [lsort -unique $drivers] [lsort -unique $captures]]
}
item [expr {![llength $lonely]}] sram_registers \
  [expr {[llength $lonely] ? "[llength $lonely] sides without registers, first: [lindex $lonely 0]" : "every pin has driving registers and every rclk capturing ones"}]

# worst slack into the pin's inputs and out of its read data: setup at slow, hold at fast
proc side_slack {corner delay args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set checked_delay {slow max fast min}
set missing {}
foreach pin $sram_pins {
  lassign [dict get $sides $pin] inputs drivers captures
  dict for {corner delay} $checked_delay {
    if {[llength $drivers]} {
      set slack [side_slack $corner $delay -to $inputs]
      if {$slack eq ""} { lappend missing "$pin inputs at $corner" }
      dict set slacks $pin $corner in $slack
    }
    if {[llength $captures]} {
      set slack [side_slack $corner $delay -from [get_pins $pin]]
      if {$slack eq ""} { lappend missing "$pin read data at $corner" }
      dict set slacks $pin $corner out $slack
    }
  }
}
item [expr {![llength $missing]}] sram_paths \
  [expr {[llength $missing] ? "[llength $missing] sides with no timed path, first: [lindex $missing 0]" : "a timed path on every side at slow and fast"}]
if {$misses} { finish clock_table }

# port registers
# Flops fed from a port with a budget, or reaching one, through logic only; the port groups are
# those of the functional constraints.
set port_registers {}
foreach pin [get_fanout -from [get_ports -quiet -filter "direction == input" {phy_* br_* ahb_*}] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set clock_pin [get_full_name [$pin instance]]/CLK
  if {[dict exists $clock_of $clock_pin]} { dict set port_registers $clock_pin 1 }
}
foreach pin [get_fanin -to [get_ports -quiet -filter "direction == output" {br_* tx_* ahb_*}] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $clock_of $name]} { dict set port_registers $name 1 }
}
foreach clock {clk_link clk_fabric} {
  set all [lmap {pin owner} $clock_of { if {$owner ne $clock} continue; set pin }]
  set ports [lmap pin [dict keys $port_registers] { if {[dict get $clock_of $pin] ne $clock} continue; set pin }]
  if {![llength $ports]} { give_up "no port register on $clock" }
  foreach corner $corners {
    lassign [spread $all $corner middle] - all_mean
    lassign [spread $ports $corner middle] low mean high
    lassign [spread $ports $corner late] - late_mean
    note port_latency [format "%s %s: port registers %d, mean %.1f ps (%.1f to %.1f), late mean %.1f ps; all %d registers, mean %.1f ps" \
      $clock $corner [llength $ports] $mean $low $high $late_mean [llength $all] $all_mean]
  }
}

# table
proc cell {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$word eq ""} continue
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  return [concat $lines [list $line ""]]
}

set lines {}
lappend lines ".. Generated by scripts/measure/clock_table.tcl (make -f scripts/measure.mk clock-table). Do not edit." ""
lappend lines "================" "SRAM clock table" "================" ""
lappend lines {*}[paragraph "This table was generated by ``scripts/measure/clock_table.tcl`` from run $run:\
  the database ``$database`` with the parasitics ``$spef(slow)`` and ``$spef(fast)`` and the constraints\
  ``$::env(FLOW_SDC)`` in mode ``func``, read after the parasitics. The SRAM's timing rests on its\
  typical-only Liberty model with a 10% derate at every corner, so every figure here that involves\
  the SRAM is an estimate."]
lappend lines {*}[paragraph "Each SRAM clock pin is listed with the registers that drive its inputs\
  (write address, data, mask and enable for ``wclk``, read address and enable for ``rclk``) and, for\
  ``rclk``, the registers that capture its read data. Arrivals are late arrivals of the rising clock\
  edge in ps, with the 5% derates, as the launch side of a path report shows them. The lead is the\
  driving registers' mean arrival minus the pin's arrival, positive where the SRAM pin is the earlier.\
  The slacks are the worst over the pin's inputs (in) and over the paths from its read data (out),\
  setup at SS and hold at FF."]
foreach {corner title check} {slow SS setup fast FF hold} {
  set leads {}
  set worst_in ""
  set worst_out ""
  foreach pin $sram_pins {
    lassign [dict get $sides $pin] inputs drivers captures
    lassign [spread $drivers $corner] - mean
    lappend leads [expr {$mean - [late $pin $corner]}]
    set in [dict get $slacks $pin $corner in]
    if {$worst_in eq "" || $in < [lindex $worst_in 0]} { set worst_in [list $in $pin] }
    if {[llength $captures]} {
      set out [dict get $slacks $pin $corner out]
      if {$worst_out eq "" || $out < [lindex $worst_out 0]} { set worst_out [list $out $pin] }
    }
  }
  set summary [format "At %s the lead is %.1f to %.1f ps. The worst %s slack is %.1f ps into the inputs of ``%s`` and %.1f ps from the read data of ``%s``." \
    $title [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $check \
    {*}$worst_in {*}$worst_out]
  note sram_table $summary

  lappend lines "At $title" [string repeat - [string length "At $title"]] "" {*}[paragraph $summary]
  set widths [list [tcl::mathfunc::max 13 {*}[lmap pin $sram_pins {string length [file dirname $pin]}]] 5 7 7 7 7 7 7 7 7 7 7 7 7]
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set row_format [join [lmap width $widths {string cat %-$width s}] " "]
  lappend lines $rule
  lappend lines [string trimright [format $row_format "SRAM instance" pin pin driving driving driving driving lead $check capture capture capture capture $check]]
  lappend lines [string trimright [format $row_format "" "" arrival count min mean max "" in count min mean max out]]
  lappend lines $rule
  foreach pin $sram_pins {
    lassign [dict get $sides $pin] inputs drivers captures
    lassign [spread $drivers $corner] low mean high
    set row [list [file dirname $pin] [file tail $pin] [cell [late $pin $corner]] [llength $drivers] \
      [cell $low] [cell $mean] [cell $high] [cell [expr {$mean - [late $pin $corner]}]] [cell [dict get $slacks $pin $corner in]]]
    if {[llength $captures]} {
      lassign [spread $captures $corner] low mean high
      lappend row [llength $captures] [cell $low] [cell $mean] [cell $high] [cell [dict get $slacks $pin $corner out]]
    } else {
      lappend row "" "" "" "" ""
    }
    lappend lines [string trimright [format $row_format {*}$row]]
  }
  lappend lines $rule ""
}

# The figures behind the table, for scripts/measure/clock_table_check.py, which compares them
# with the sign-off run's own timing: every listed register's late and early arrival, each
# SRAM pin's inputs, registers and worst slacks.
set detail $::env(CLOCK_TABLE_DETAIL)
set handle [open $detail.new w]
set listed {}
foreach pin $sram_pins {
  lassign [dict get $sides $pin] inputs drivers captures
  foreach input $inputs { puts $handle [join [list input $pin [get_full_name $input]] \t] }
  foreach register $drivers { puts $handle [join [list driver $pin $register] \t]; dict set listed $register 1 }
  foreach register $captures { puts $handle [join [list capture $pin $register] \t]; dict set listed $register 1 }
  foreach corner {slow fast} {
    set row [list slack $pin $corner [format %.4f [dict get $slacks $pin $corner in]]]
    if {[llength $captures]} { lappend row [format %.4f [dict get $slacks $pin $corner out]] }
    puts $handle [join $row \t]
  }
}
foreach register [dict keys $listed] {
  foreach corner {slow fast} {
    puts $handle [join [list arrival $register $corner [format %.4f [dict get $arrival $register $corner max]] \
      [format %.4f [dict get $arrival $register $corner min]]] \t]
  }
}
close $handle
file rename -force $detail.new $detail

# written whole or not at all
set handle [open $output.new w]
puts -nonewline $handle [join $lines "\n"]
close $handle
file rename -force $output.new $output
note clock_table "[llength $sram_pins] SRAM clock pins written to $output"
finish clock_table
