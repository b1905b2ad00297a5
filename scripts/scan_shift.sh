#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -euo pipefail
netlist=${1:?usage: scan_shift.sh NETLIST CHAINS}
chains=${2:?usage: scan_shift.sh NETLIST CHAINS}
work=${SCAN_WORK:-build/scan}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Check the inputs
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
echo "scan_shift: netlist $netlist, chains $chains"

# Make the kit's cell models for every Vt flavour
# The kit's Verilog covers RVT only, and the other flavours differ only in
# their names. Flop and latch outputs get a 20 ps delay, because the models
# have none and a flop behind a deeper clock buffer would otherwise take its
# neighbour's new value in the same time step.
echo "scan_shift: cell models from $models"
: > "$work/cells.v"
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
      "$models"/asap7sc7p5t_${group}_RVT_TT_*.v >> "$work/cells.v"
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/empty.v" >> "$work/cells.v"
done
delayed=$(grep -c 'buf #0.02' "$work/cells.v" || true)
if [ "$delayed" -eq 0 ]; then
  echo "scan_shift: FAIL, no flop output found to delay in the kit's models"
  exit 1
fi

# Compile the netlist with the project's SRAM model
echo "scan_shift: compiling"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s quilotoa_rab_scan_shift_tb \
    scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" sim/fakeram_256x128.sv \
    2> "$work/compile.log"; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
  echo "scan_shift: FAIL, the netlist does not compile"
  exit 1
fi

# Shift every chain
echo "scan_shift: simulating"
status=0
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$chains" | tee "$work/scan_shift.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "scan_shift: FAIL, the simulation ended with status $status"
  exit 1
fi
grep -q '^scan_shift: PASS' "$work/scan_shift.log"
