#!/bin/bash
set -u
netlist=$1
chains=$2
work=$3
tools=$(dirname "$0")

rm -rf "$work"
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL $file does not exist"
    exit 1
  fi
done

# cell models and the expectation of each chain
python3 "$tools/cell_models.py" --netlist "$netlist" --liberty $CHECKS_LIBERTY --macro fakeregfile_128x64 \
  --verilog "$work/cells.v" --summary "$work/cells.json" > "$work/cells.log" 2>&1 || {
  cat "$work/cells.log"
  echo "scan_shift: FAIL no cell models for $netlist"
  exit 1
}
python3 "$tools/sim_netlist.py" --netlist "$netlist" --cells "$work/cells.json" --out "$work/netlist.v" || {
  echo "scan_shift: FAIL no simulation copy of $netlist"
  exit 1
}
python3 "$tools/scan_chains.py" trace --netlist "$work/netlist.v" --cells "$work/cells.json" --chains "$chains" \
  --expectations "$work/chains.txt" --structure "$work/structure.txt" || {
  echo "scan_shift: FAIL the chains of $netlist could not be traced"
  exit 1
}

# shift simulation
channels=$(sed -n 's/^ *input \[\([0-9]*\):0\] br_credit;.*/\1/p' "$netlist")
if [ -z "$channels" ]; then
  echo "scan_shift: FAIL $netlist has no br_credit port to size the testbench from"
  exit 1
fi
if iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -Pscan_shift_tb.NUM_CHANNELS=$((channels + 1)) \
     "$work/cells.v" "$tools/../../sim/fakeregfile_128x64.sv" "$work/netlist.v" "$tools/scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  timeout "${CHECKS_TIMEOUT:-900}" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" \
    +result="$work/simulation.txt" > "$work/simulation.log" 2>&1 ||
    echo "scan_shift: the simulation stopped with status $?, see $work/simulation.log"
else
  grep -i error "$work/build.log" | head -5
  echo "scan_shift: the testbench could not be built on $netlist, see $work/build.log"
fi

python3 "$tools/scan_chains.py" verdict --chains "$chains" --structure "$work/structure.txt" \
  --simulation "$work/simulation.txt" > "$work/result.txt"
status=$?
cat "$work/result.txt"
exit $status
