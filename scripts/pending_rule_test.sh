#!/bin/bash
# The pending rule (scripts/pending_rule.sh) on stub check logs, one case per line of the table
# below; with --fault, on a copy of the rule that takes every failing check as open, where the
# cases must fail. Exit status 0 when every case gives its expected summary.
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

rule=scripts/pending_rule.sh
if [ "${1:-}" = --fault ]; then
  sed 's/if \[ -z "\$unnamed" \]; then/if true; then/' "$rule" > "$work/rule.sh"
  cmp -s "$rule" "$work/rule.sh" && { echo "FAIL the planted fault did not change the rule"; exit 1; }
  rule=$work/rule.sh
fi
source "$rule"

printf 'clock_report    clock_layers: stub reason\n' > "$work/pending"
stub_log() {  # items that fail, as the clock report prints them
  : > "$work/log"
  for item in clk_link_tree clk_link_insertion clk_link_skew port_registers clock_layers; do
    if printf '%s\n' "$@" | grep -qx "$item"; then echo "FAIL $item stub" >> "$work/log"; else echo "PASS $item stub" >> "$work/log"; fi
  done
}

failed=0
expect() {  # case, summary line or lines, expected text
  if [ "$2" = "$3" ]; then
    echo "PASS $1: $2"
  else
    echo "FAIL $1: got '$2', expected '$3'"
    failed=1
  fi
}

stub_log clock_layers
line=$(pending_verdict clock_report 1 "$work/log" "$work/pending")
expect "layers alone" "$line" "OPEN clock_report: pending clock_layers"
expect "layers alone, row kept" "$(pending_rows "$work/pending" "$line")" ""

stub_log clock_layers clk_link_insertion
line=$(pending_verdict clock_report 1 "$work/log" "$work/pending")
expect "layers and insertion" "$line" "FAIL clock_report: not pending clk_link_insertion; pending clock_layers"
expect "layers and insertion, row kept" "$(pending_rows "$work/pending" "$line")" ""

stub_log clock_layers clk_link_insertion port_registers
line=$(pending_verdict clock_report 1 "$work/log" "$work/pending")
expect "release 1.0 rebuild" "$line" "FAIL clock_report: not pending clk_link_insertion port_registers; pending clock_layers"

stub_log
line=$(pending_verdict clock_report 0 "$work/log" "$work/pending")
expect "nothing failing" "$line" "PASS clock_report"
expect "nothing failing, row" "$(pending_rows "$work/pending" "$line")" \
  "FAIL pending row clock_report: the check passed, so the row is to be removed"

stub_log
line=$(pending_verdict clock_report 2 "$work/log" "$work/pending")
expect "crash without an item" "$line" \
  "FAIL clock_report: exit status 2 without a FAIL item (a pending row covers only the items it names)"

expect "row of no check" "$(pending_rows "$work/pending" "PASS layout_report")" \
  "FAIL pending row clock_report names no check of this script"

if [ $failed -ne 0 ]; then echo "pending rule: FAIL"; else echo "pending rule: PASS"; fi
exit $failed
