#!/bin/bash
# Runs the project's own checks on the final layout, then the sign-off command. A check that
# fails while its key stands in signoff/pending counts as open; any other failure fails.
set -u
cd "$(dirname "$0")/.."

pending=signoff/pending
config=signoff/dalesman_rxl.toml
log_dir=build/project_checks
mkdir -p "$log_dir"

checks=(
  "clock_report|make --no-print-directory -f scripts/measure.mk clock-report"
  "layout_report|make --no-print-directory -f scripts/measure.mk layout-report"
  "measure_faults|make --no-print-directory -f scripts/measure.mk measure-faults"
  "scan_shift|make --no-print-directory -f scripts/netlist_checks.mk scan-shift NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains_cts.txt"
  "reset_sim|make --no-print-directory -f scripts/netlist_checks.mk reset-sim NETLIST=build/flow/final.v"
  "netlist_faults|make --no-print-directory -f scripts/netlist_checks.mk scan-shift-faults reset-sim-faults NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains_cts.txt"
  "context_port|tb/context_port.sh build/context_port"
)

source scripts/pending_rule.sh

failed=0
summary=()
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  echo "== $name: $command"
  $command > "$log_dir/$name.log" 2>&1
  status=$?
  line=$(pending_verdict "$name" $status "$log_dir/$name.log" "$pending")
  case "$line" in PASS*|OPEN*) ;; *) failed=1 ;; esac
  case "$name" in
    *_faults) tail -2 "$log_dir/$name.log" | sed 's/^/   /' ;;
    *) grep -E '^(PASS|FAIL|INFO) |^[a-z_]+: ' "$log_dir/$name.log" | sed 's/^/   /' ;;
  esac
  summary+=("$line")
done

# a pending row of the project's own (a key without a colon) must stand for a check that fails
while read -r line; do
  [ -n "$line" ] || continue
  summary+=("$line")
  failed=1
done < <(pending_rows "$pending" "${summary[@]}")

echo "== signoff run $config"
signoff run "$config"
signoff_status=$?
[ $signoff_status -eq 0 ] || failed=1

# The SRAM clock table is made from the sign-off run's own database and parasitics, and its
# figures are then compared with that run's own timing.
for name in clock_table clock_table_check clock_table_faults clock_table_check_faults; do
  target=${name//_/-}
  echo "== $name: make -f scripts/measure.mk $target"
  if make --no-print-directory -f scripts/measure.mk "$target" > "$log_dir/$name.log" 2>&1; then
    summary+=("PASS $name")
  else
    summary+=("FAIL $name")
    failed=1
  fi
  tail -2 "$log_dir/$name.log" | sed 's/^/   /'
done

echo "== project checks"
printf '   %s\n' "${summary[@]}"
exit $failed
