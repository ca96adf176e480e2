# The pending rule of the project's own checks, sourced by scripts/project_checks.sh and by
# scripts/pending_rule_test.sh. A row of signoff/pending reads "check  item[, item]: reason" and
# covers only the items it names: a check that fails counts as open when it printed at least one
# FAIL line and every FAIL line is one of them. A crash, a missing closing line or any other
# failing item fails, and the summary line says which.

# items named by a pending row
pending_named() {
  printf '%s\n' "$1" | sed -E 's/^[^[:space:]]+[[:space:]]+//; s/:.*//' | tr ',' '\n' | tr -d ' ' | sed '/^$/d'
}

# pending_verdict NAME STATUS LOG PENDING: prints the check's summary line
pending_verdict() {
  local name=$1 status=$2 log=$3 pending=$4 row named failing unnamed
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    return
  fi
  row=""
  [ -f "$pending" ] && row=$(grep "^$name[[:space:]]" "$pending" | head -1)
  if [ -z "$row" ]; then
    echo "FAIL $name"
    return
  fi
  named=$(pending_named "$row")
  failing=$(grep -E '^FAIL ' "$log" | awk '{print $2}' | sort -u)
  if [ -z "$failing" ]; then
    echo "FAIL $name: exit status $status without a FAIL item (a pending row covers only the items it names)"
    return
  fi
  if [ -z "$named" ]; then
    echo "FAIL $name: its pending row names no item; failing: $(echo $failing)"
    return
  fi
  unnamed=$(printf '%s\n' "$failing" | grep -v -x -F "$named")
  if [ -z "$unnamed" ]; then
    echo "OPEN $name: pending $(echo $failing)"
  else
    echo "FAIL $name: not pending $(echo $unnamed); pending $(printf '%s\n' "$failing" | grep -x -F "$named" | tr '\n' ' ' | sed 's/ $//')"
  fi
}

# pending_rows PENDING SUMMARY...: a FAIL line for each own row (a key without a colon) whose
# check passed or is not run here; a check that failed beyond its row already says so
pending_rows() {
  local pending=$1 key line found
  shift
  [ -f "$pending" ] || return 0
  while read -r key _; do
    case "$key" in ''|*:*) continue ;; esac
    found=""
    for line in "$@"; do
      case "$line" in
        "OPEN $key"|"OPEN $key:"*|"FAIL $key"|"FAIL $key:"*) found=kept ;;
        "PASS $key") found=passed ;;
      esac
    done
    case "$found" in
      kept) ;;
      passed) echo "FAIL pending row $key: the check passed, so the row is to be removed" ;;
      *) echo "FAIL pending row $key names no check of this script" ;;
    esac
  done < "$pending"
}
