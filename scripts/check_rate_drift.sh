#!/usr/bin/env bash
# Rate switches against a drifting pll_lo
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the options
# --sed FILE edits a copy of the RTL.
edit=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sed)
      if [ $# -lt 2 ]; then
        echo "rate_drift: FAIL, --sed needs a file"
        exit 1
      fi
      edit=$2
      shift ;;
    *) echo "rate_drift: FAIL, unknown option $1"; exit 1 ;;
  esac
  shift
done
seeds=(1 2 3 4)
limit_ps=444

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "rate_drift: FAIL, $tool is not installed"
    exit 1
  fi
done
version=$(verilator --version)
case "$version" in
  "Verilator 5."*) echo "rate_drift: $version" ;;
  *) echo "rate_drift: FAIL, needs Verilator 5, found $version"; exit 1 ;;
esac
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
model=sim/rab_sync.sv
for input in "$model" sim/icg_model.v sim/fakeram_256x128.sv design.json \
    "$libs"/asap7sc7p5t_{AO_RVT_SS_nldm_211120,SIMPLE_RVT_SS_nldm_211120,INVBUF_RVT_SS_nldm_220122}.lib.gz; do
  if [ ! -f "$input" ]; then
    echo "rate_drift: FAIL, $input is missing"
    exit 1
  fi
done
if [ -n "$edit" ] && [ ! -f "$edit" ]; then
  echo "rate_drift: FAIL, $edit is missing"
  exit 1
fi

# Give every edit its own build folder
if [ -n "$edit" ]; then
  work=build/rate_drift/$(basename "$edit" .sed)
else
  work=build/rate_drift/design
fi
mkdir -p "$work"

# Take the files and the top from design.json, with the synchronizer model
# in place of rtl/rab_sync.sv
echo "rate_drift: reading design.json"
python3 - "$work" "$model" <<'EOF'
import json, sys
work, model = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"]
if files.count("rtl/rab_sync.sv") != 1:
    sys.exit("rate_drift: FAIL, design.json does not list rtl/rab_sync.sv once")
with open(f"{work}/design_files", "w") as out:
    out.write("\n".join(files) + "\n")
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
  echo "rate_drift: editing a copy of the RTL with $edit"
  mkdir -p "$work/rtl"
  edited=0
  copies=()
  for file in "${design_files[@]}"; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$edit" "$file" > "$copy.new"
    if ! cmp -s "$file" "$copy.new"; then
      diff "$file" "$copy.new" | sed "s|^|rate_drift: $(basename "$file"): |" || true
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
    echo "rate_drift: FAIL, $edit changes no RTL file"
    exit 1
  fi
  design_files=("${copies[@]}")
fi

# Swap the synchronizer for its model
sources_rtl=()
for file in "${design_files[@]}"; do
  if [ "$(basename "$file")" = rab_sync.sv ]; then
    sources_rtl+=("$model")
  else
    sources_rtl+=("$file")
  fi
done
echo "rate_drift: rab_sync from $model"

# Model the kit cells of the clock wrappers from Liberty
if [ ! -f "$work/cells.v" ]; then
  echo "rate_drift: cell models from Liberty"
  if ! scripts/clock_cells.sh "$work/cells.v" > "$work/cells.log" 2>&1; then
    tail -n 20 "$work/cells.log"
    echo "rate_drift: FAIL, no cell models"
    exit 1
  fi
fi

# Build the bench, unless no input is newer
# The C++ is compiled at -O0, which builds in under a minute, and a run
# still lasts about 2 s.
sources=("$work/cells.v" sim/icg_model.v sim/fakeram_256x128.sv "${sources_rtl[@]}" "${bench_files[@]}")
if [ -x "$work/obj/bench" ] && [ -z "$(find "${sources[@]}" design.json scripts/check_rate_drift.sh -newer "$work/obj/bench")" ]; then
  echo "rate_drift: sources unchanged, kept the built bench"
else
  echo "rate_drift: building $top, log in $work/build.log"
  rm -rf "$work/obj"
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module "$top" -o bench \
      -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "rate_drift: FAIL, the bench did not build"
    exit 1
  fi
  echo "rate_drift: built"
fi

# Run the drift test at each seed
rm -f "$work"/run_*.log
failed=0
shortest=""
late_all=0
late_mux=0
for seed in "${seeds[@]}"; do
  log=$work/run_$seed.log
  args=(+test=rate_drift "+seed=$seed" "+period_ns=$period")
  echo "rate_drift: running ${args[*]}"
  status=0
  timeout 120 "$work/obj/bench" "${args[@]}" > "$log" 2>&1 || status=$?
  phase=$(awk '$1 == "FIGURE" && $2 == "egress_clk_shortest_phase_ps" { print $3 }' "$log")
  switches=$(awk '$1 == "FIGURE" && $2 == "rate_drift_switches" { print $3 }' "$log")
  late=$(awk '$1 == "rab_sync:" { sum += $3 } END { print sum + 0 }' "$log")
  late_old=$(awk '$1 == "rab_sync:" { sum += $6 } END { print sum + 0 }' "$log")
  mux=$(awk '$1 == "rab_sync:" && $2 ~ /u_clock_mux/ { sum += $3 } END { print sum + 0 }' "$log")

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
  elif ! [[ "$phase" =~ ^[0-9]+$ ]]; then
    verdict="no egress_clk_shortest_phase_ps figure"
  elif [ "$phase" -lt "$limit_ps" ]; then
    verdict="shortest egress_clk phase $phase ps"
  elif [ "$late" -eq 0 ]; then
    verdict="no synchronizer sample was late, so the model did not act"
  fi
  if [ -z "$verdict" ]; then
    echo "rate_drift: PASS seed $seed, $switches switches, shortest phase $phase ps, $late late synchronizer samples ($mux in the clock mux, $late_old resolved to the old value)"
    if [ -z "$shortest" ] || [ "$phase" -lt "$shortest" ]; then
      shortest=$phase
    fi
    late_all=$((late_all + late))
    late_mux=$((late_mux + mux))
  else
    grep -E 'ERROR|%Error' "$log" | head -n 3 | sed 's/^/rate_drift:   /' || true
    echo "rate_drift: FAIL seed $seed, $verdict"
    failed=$((failed + 1))
  fi
done

# Give the verdict
if [ "$failed" -ne 0 ]; then
  echo "rate_drift: FAIL, $failed of ${#seeds[@]} runs failed"
  exit 1
fi
if [ "$late_mux" -eq 0 ]; then
  echo "rate_drift: FAIL, no clock-mux synchronizer sample was late in ${#seeds[@]} runs"
  exit 1
fi
echo "rate_drift: PASS, ${#seeds[@]} runs, shortest egress_clk phase $shortest ps (at least $limit_ps ps), $late_all late synchronizer samples, $late_mux in the clock mux"
