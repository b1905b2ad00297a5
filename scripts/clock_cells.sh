#!/usr/bin/env bash
# Kit cell models of the clock wrappers
set -euo pipefail

# Write the models of the cells that the clock wrappers instantiate, from
# Liberty, for a Verilator build of the RTL; the clock gate has its own model
output=$1
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
script=${output%.v}.ys
{
  for lib in AO_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
    echo "read_liberty -ignore_miss_func $libs/asap7sc7p5t_$lib.lib.gz"
  done
  echo "select AO22x2_ASAP7_75t_R OR2x2_ASAP7_75t_R INVx1_ASAP7_75t_R"
  echo "write_verilog -noattr -selected $output"
} > "$script"
TMPDIR=/tmp yosys -q "$script"
