#!/bin/bash
set -u
netlist=$1
work=$2
tools=$(dirname "$0")

rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "reset_sim: FAIL $netlist does not exist"
  exit 1
fi

python3 "$tools/../scan_shift/cell_models.py" --netlist "$netlist" --liberty $CHECKS_LIBERTY \
  --macro fakeregfile_128x64 --verilog "$work/cells.v" --summary "$work/cells.json" > "$work/cells.log" 2>&1 || {
  cat "$work/cells.log"
  echo "reset_sim: FAIL no cell models for $netlist"
  exit 1
}

python3 "$tools/../scan_shift/sim_netlist.py" --netlist "$netlist" --cells "$work/cells.json" --out "$work/netlist.v" || {
  echo "reset_sim: FAIL no simulation copy of $netlist"
  exit 1
}

channels=$(sed -n 's/^ *input \[\([0-9]*\):0\] br_credit;.*/\1/p' "$netlist")
if [ -z "$channels" ]; then
  echo "reset_sim: FAIL $netlist has no br_credit port to size the testbench from"
  exit 1
fi
if ! iverilog -g2012 -o "$work/reset_sim.vvp" -s reset_sim_tb -Preset_sim_tb.NUM_CHANNELS=$((channels + 1)) \
     "$work/cells.v" "$tools/../../sim/fakeregfile_128x64.sv" "$work/netlist.v" "$tools/reset_sim_tb.sv" > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -5
  echo "reset_sim: FAIL the testbench could not be built on $netlist, see $work/build.log"
  exit 1
fi
timeout "${CHECKS_TIMEOUT:-900}" vvp -n "$work/reset_sim.vvp" +result="$work/result.txt" > "$work/simulation.log" 2>&1 || {
  echo "reset_sim: FAIL the simulation stopped with status $?, see $work/simulation.log"
  exit 1
}
if [ ! -f "$work/result.txt" ] || ! grep -q '^reset finished' "$work/result.txt"; then
  tail -5 "$work/simulation.log"
  echo "reset_sim: FAIL the simulation did not finish, see $work/simulation.log"
  exit 1
fi

cat "$work/result.txt"
failed=$(grep -c '^control .* fail ' "$work/result.txt")
if [ "$failed" -ne 0 ] || ! grep -q '^reset finished at .*, 0 control outputs unknown$' "$work/result.txt"; then
  echo "reset_sim: FAIL $failed control outputs unknown after reset"
  exit 1
fi
echo "reset_sim: PASS every control output known after reset"
