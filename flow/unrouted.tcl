# Signal nets of two pins or more that have no wire. The repair after routing counts them before
# its detailed route, and after it as routing violations, since the detailed router reports none
# for a net that it left unrouted (run R15: two leaf nets of the port-register pass).
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}
