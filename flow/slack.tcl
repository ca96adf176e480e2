# worst setup and hold slack at each corner, as one report line
proc slack_line {file label} {
  set line [format "%-22s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.1f ps, hold %7.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_line $file $line
}
