set misses 0

# Every line names what it was measured on, from measured_on, which each report sets once it
# knows its database and parasitics.
proc item {ok name text} {
  global misses
  if {!$ok} { incr misses }
  puts [format "%s %-22s %s; on %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text $::measured_on]
}

proc note {name text} {
  puts [format "INFO %-22s %s; on %s" $name $text $::measured_on]
}

proc give_up {reason} {
  puts [format "FAIL %-22s %s" cannot_run $reason]
  exit 1
}

proc finish {report} {
  global misses
  if {$misses} {
    puts "$report: $misses misses"
    exit 1
  }
  puts "$report: all items pass"
  exit 0
}
