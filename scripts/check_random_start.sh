#!/usr/bin/env bash
# Resets from a random start state
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the options
# --zero starts every flop at 0, and --sed FILE edits a copy of the RTL.
start=random
edit=""
while [ $# -gt 0 ]; do
  case "$1" in
    --zero) start=zero ;;
    --sed)
      if [ $# -lt 2 ]; then
        echo "random_start: FAIL, --sed needs a file"
        exit 1
      fi
      edit=$2
      shift ;;
    *) echo "random_start: FAIL, unknown option $1"; exit 1 ;;
  esac
  shift
done

# Each run gives its seed to the testbench and to Verilator's start state
runs=(
  "+test=reset_start +seed=1 +verilator+seed+1"
  "+test=reset_start +seed=2 +verilator+seed+2"
  "+test=reset_start +seed=3 +verilator+seed+3"
  "+test=reset_start +seed=4 +verilator+seed+4"
  "+test=core_reset,reset_first_cycle +seed=5 +verilator+seed+5"
  "+test=core_reset,reset_first_cycle +seed=6 +verilator+seed+6"
  "+test=fab_reset +seed=7 +verilator+seed+7"
  "+test=fab_reset +seed=8 +verilator+seed+8"
)
if [ "$start" = random ]; then
  state_args="+verilator+rand+reset+2"
else
  state_args="+verilator+rand+reset+0"
fi

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "random_start: FAIL, $tool is not installed"
    exit 1
  fi
done
version=$(verilator --version)
case "$version" in
  "Verilator 5."*) echo "random_start: $version" ;;
  *) echo "random_start: FAIL, needs Verilator 5, found $version"; exit 1 ;;
esac
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
probe=tests/cases/random_start_probe.sv
for input in "$probe" sim/icg_model.v sim/fakeram_256x128.sv design.json \
    "$libs"/asap7sc7p5t_{AO_RVT_SS_nldm_211120,SIMPLE_RVT_SS_nldm_211120,INVBUF_RVT_SS_nldm_220122}.lib.gz; do
  if [ ! -f "$input" ]; then
    echo "random_start: FAIL, $input is missing"
    exit 1
  fi
done
if [ -n "$edit" ] && [ ! -f "$edit" ]; then
  echo "random_start: FAIL, $edit is missing"
  exit 1
fi

# Give every edit its own build folder
if [ -n "$edit" ]; then
  work=build/random_start/$(basename "$edit" .sed)
else
  work=build/random_start/design
fi
mkdir -p "$work"

# Take the files and the top from design.json
echo "random_start: reading design.json"
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
with open(f"{work}/design_files", "w") as out:
    out.write("\n".join(design["files"]) + "\n")
with open(f"{work}/bench_files", "w") as out:
    out.write("\n".join(bench["files"]) + "\n")
with open(f"{work}/top", "w") as out:
    out.write(bench["top"] + "\n")
with open(f"{work}/timescale", "w") as out:
    out.write(bench.get("timescale", "1ns/1ps") + "\n")
with open(f"{work}/period", "w") as out:
    out.write(f"{design['clocks'][0]['period_ns']}\n")
EOF
read -r top < "$work/top"
read -r timescale < "$work/timescale"
read -r period < "$work/period"
mapfile -t design_files < "$work/design_files"
mapfile -t bench_files < "$work/bench_files"

# Edit a copy of the RTL, and keep each file's date while its text is unchanged
if [ -n "$edit" ]; then
  echo "random_start: editing a copy of the RTL with $edit"
  mkdir -p "$work/rtl"
  edited=0
  copies=()
  for file in "${design_files[@]}"; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$edit" "$file" > "$copy.new"
    if ! cmp -s "$file" "$copy.new"; then
      diff "$file" "$copy.new" | sed "s|^|random_start: $(basename "$file"): |" || true
      edited=$((edited + 1))
    fi
    if cmp -s "$copy.new" "$copy"; then
      rm "$copy.new"
    else
      mv "$copy.new" "$copy"
    fi
    copies+=("$copy")
  done
  if [ "$edited" -eq 0 ]; then
    echo "random_start: FAIL, $edit changes no RTL file"
    exit 1
  fi
  design_files=("${copies[@]}")
fi

# Model the kit cells of the clock wrappers from Liberty
if [ ! -f "$work/cells.v" ]; then
  echo "random_start: cell models from Liberty"
  if ! scripts/clock_cells.sh "$work/cells.v" > "$work/cells.log" 2>&1; then
    tail -n 20 "$work/cells.log"
    echo "random_start: FAIL, no cell models"
    exit 1
  fi
fi

# Build the bench with random initial values, unless no input is newer
# --x-initial unique lets each run choose its start state. Verilator sets
# 2-state variables to 0 even then, so only the testbench's 4-state
# variables are randomized with the design, and each is written before it
# is read. The C++ is compiled at -O0. At the default -Os the testbench's
# largest file takes about 7 minutes, and at -O0 a run still lasts under 2 s.
sources=("$work/cells.v" sim/icg_model.v sim/fakeram_256x128.sv "${design_files[@]}" "${bench_files[@]}" "$probe")
if [ -x "$work/obj/bench" ] && [ -z "$(find "${sources[@]}" design.json scripts/check_random_start.sh -newer "$work/obj/bench")" ]; then
  echo "random_start: sources unchanged, kept the built bench"
else
  echo "random_start: building $top, log in $work/build.log"
  rm -rf "$work/obj"
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --Mdir "$work/obj" --top-module "$top" -o bench \
      -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "random_start: FAIL, the bench did not build"
    exit 1
  fi
  echo "random_start: built"
fi

# Run each reset test from the start state
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_${start}_$index.log
  read -r -a args <<< "$run +period_ns=$period $state_args"
  echo "random_start: running ${args[*]}"
  status=0
  timeout 120 "$work/obj/bench" "${args[@]}" > "$log" 2>&1 || status=$?
  state=$(grep -m1 '^random_start: state at time 0:' "$log" || true)
  ones=$(echo "$state" | awk '{ print $6 }')

  # Judge the run
  verdict=""
  if [ "$status" -eq 124 ]; then
    verdict="timed out after 120 s"
  elif [ "$status" -ne 0 ]; then
    verdict="the run stopped with status $status"
  elif ! grep -q '^BENCH ' "$log"; then
    verdict="no BENCH line"
  elif ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    verdict="$(grep -m1 '^BENCH' "$log")"
  elif ! [[ "$ones" =~ ^[0-9]+$ ]]; then
    verdict="no state count from the probe"
  elif [ "$start" = random ] && [ "$ones" -eq 0 ]; then
    verdict="no register bit set at time 0, so the start state is not random"
  elif [ "$start" = zero ] && [ "$ones" -ne 0 ]; then
    verdict="register bits set at time 0 of a zero start"
  fi
  if [ -z "$verdict" ]; then
    echo "random_start: PASS $run, ${state#random_start: }"
  else
    grep -E 'ERROR|%Error' "$log" | head -n 3 | sed 's/^/random_start:   /' || true
    echo "random_start: FAIL $run, $verdict"
    failed=$((failed + 1))
  fi
done

# Give the verdict
if [ "$failed" -ne 0 ]; then
  echo "random_start: FAIL, $failed of ${#runs[@]} runs failed from a $start start"
  exit 1
fi
echo "random_start: PASS, ${#runs[@]} runs from a $start start"
