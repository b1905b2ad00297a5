#!/usr/bin/env bash
# Four-state reset simulation of the synthesized netlist
set -euo pipefail
netlist=${1:-build/quilotoa_rab/1_synth.v}
work=build/fourstate
mkdir -p "$work"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Build cell models from the kit's Liberty
echo "fourstate: cell models from Liberty"
: > "$work/cells.ys"
for lib in "$libs"/asap7sc7p5t_{SEQ,AO,OA,SIMPLE,INVBUF}_{L,R,SL}VT_SS_nldm_*.lib*; do
  echo "read_liberty -ignore_miss_func $lib" >> "$work/cells.ys"
done
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q "$work/cells.ys"

# Compile and run in Icarus
echo "fourstate: compiling $netlist"
iverilog -g2012 -o "$work/fourstate.vvp" -s quilotoa_rab_fourstate_tb \
  tb/quilotoa_rab_fourstate_tb.sv "$netlist" "$work/cells.v" sim/icg_model.v sim/fakeram_256x128.sv
vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -q "^fourstate: PASS" "$work/fourstate.log"
