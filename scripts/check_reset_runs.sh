#!/usr/bin/env bash
# Reset runs with the design's assertions on
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the options
# --rtl DIR takes the RTL files of design.json from another folder, --sed
# FILE edits a copy of them, and --work DIR holds the builds. --jobs N
# limits the build's threads, and --build stops after the build.
test=""
rtl=${RTL_DIR:-rtl}
edit=""
root=build/reset_runs
jobs=4
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl|--sed|--work|--jobs)
      if [ $# -lt 2 ]; then
        echo "reset_runs: FAIL, $1 needs a value"
        exit 1
      fi
      case "$1" in
        --rtl) rtl=$2 ;;
        --sed) edit=$2 ;;
        --work) root=$2 ;;
        --jobs) jobs=$2 ;;
      esac
      shift ;;
    --build) build_only=1 ;;
    status_reset|reset_alone) test=$1 ;;
    *) echo "reset_runs: FAIL, unknown option $1"; exit 1 ;;
  esac
  shift
done
if [ -z "$test" ]; then
  echo "reset_runs: FAIL, name the test: status_reset or reset_alone"
  exit 1
fi
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
  echo "reset_runs: FAIL, --jobs takes a positive count, not $jobs"
  exit 1
fi
name=$test
seeds=(21 22)
if [ "$test" = reset_alone ]; then
  seeds=(22 23)
fi

# Check the tools and inputs
for tool in verilator yosys python3 timeout flock sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: FAIL, $tool is not installed"
    exit 1
  fi
done
version=$(verilator --version)
case "$version" in
  "Verilator 5."*) echo "$name: $version" ;;
  *) echo "$name: FAIL, needs Verilator 5, found $version"; exit 1 ;;
esac
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
checker=tests/cases/flush_pop_checker.sv
for input in "$checker" sim/icg_model.v sim/fakeram_256x128.sv design.json \
    "$libs"/asap7sc7p5t_{AO_RVT_SS_nldm_211120,SIMPLE_RVT_SS_nldm_211120,INVBUF_RVT_SS_nldm_220122}.lib.gz; do
  if [ ! -f "$input" ]; then
    echo "$name: FAIL, $input is missing"
    exit 1
  fi
done
if [ ! -d "$rtl" ]; then
  echo "$name: FAIL, RTL folder $rtl is missing"
  exit 1
fi
if [ -n "$edit" ] && [ ! -f "$edit" ]; then
  echo "$name: FAIL, $edit is missing"
  exit 1
fi

# Give every edit its own build folder, shared by both tests
if [ -n "$edit" ]; then
  work=$root/$(basename "$edit" .sed)
else
  work=$root/design
fi
mkdir -p "$work"
exec 9> "$work/lock"
flock 9

# Take the files and the top from design.json, the RTL from the chosen folder
echo "$name: reading design.json, RTL from $rtl"
python3 - "$work" "$rtl" <<'EOF'
import json, os, sys
work, rtl = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
files = []
for file in design["files"]:
    if not file.startswith("rtl/"):
        sys.exit(f"reset_runs: FAIL, {file} of design.json is not under rtl/")
    files.append(os.path.join(rtl, file[len("rtl/"):]))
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
for file in "${design_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: FAIL, $file is missing"
    exit 1
  fi
done

# Edit a copy of the RTL
if [ -n "$edit" ]; then
  echo "$name: editing a copy of the RTL with $edit"
  mkdir -p "$work/rtl"
  edited=0
  copies=()
  for file in "${design_files[@]}"; do
    copy=$work/rtl/$(basename "$file")
    sed -f "$edit" "$file" > "$copy"
    if ! cmp -s "$file" "$copy"; then
      diff "$file" "$copy" | sed "s|^|$name: $(basename "$file"): |" || true
      edited=$((edited + 1))
    fi
    copies+=("$copy")
  done
  if [ "$edited" -eq 0 ]; then
    echo "$name: FAIL, $edit changes no RTL file"
    exit 1
  fi
  design_files=("${copies[@]}")
fi

# Model the kit cells of the clock wrappers from Liberty
if [ ! -f "$work/cells.v" ]; then
  echo "$name: cell models from Liberty"
  if ! scripts/clock_cells.sh "$work/cells.v" > "$work/cells.log" 2>&1; then
    tail -n 20 "$work/cells.log"
    echo "$name: FAIL, no cell models"
    exit 1
  fi
fi

# Build the bench with assertions, unless the sources are those of the last build
# A failed assertion stops the run. The C++ is compiled at -O0, which
# builds in about a minute. The checker is bound into quilotoa_rab, so the
# RTL and the bench stay as they are.
sources=("$work/cells.v" sim/icg_model.v sim/fakeram_256x128.sv "${design_files[@]}" "$checker" "${bench_files[@]}")
key=$(cat "${sources[@]}" scripts/check_reset_runs.sh | sha256sum | cut -c1-16)
if [ -x "$work/obj/bench" ] && [ "$(cat "$work/key" 2>/dev/null)" = "$key" ]; then
  echo "$name: sources unchanged, kept the built bench"
else
  echo "$name: building $top with assertions, log in $work/build.log"
  rm -rf "$work/obj" "$work/key"
  start=$(date +%s)
  if ! verilator --binary --timing --assert --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module "$top" -o bench \
      -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "$name: FAIL, the bench did not build"
    exit 1
  fi
  echo "$key" > "$work/key"
  echo "$name: built in $(( $(date +%s) - start )) s"
fi
exec 9>&-
if [ "$build_only" -eq 1 ]; then
  echo "$name: built, no runs asked for"
  exit 0
fi

# Run the test at each seed
rm -f "$work/${test}"_*.log
failed=0
for seed in "${seeds[@]}"; do
  log=$work/${test}_$seed.log
  args=("+test=$test" "+seed=$seed" "+period_ns=$period")
  echo "$name: running ${args[*]}"
  status=0
  start=$(date +%s)
  timeout 300 "$work/obj/bench" "${args[@]}" > "$log" 2>&1 || status=$?
  points=$(grep -c "^\[ *[0-9.]* ns\] $test: point [0-9]*: " "$log" || true)

  # Judge the run
  verdict=""
  if [ "$status" -eq 124 ]; then
    verdict="timed out after 300 s"
  elif grep -q 'Assertion failed' "$log"; then
    verdict="an assertion failed"
  elif [ "$status" -ne 0 ]; then
    verdict="the run stopped with status $status"
  elif ! grep -q '^BENCH ' "$log"; then
    verdict="no BENCH line"
  elif [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q '^BENCH FAIL' "$log"; then
    verdict="$(grep -m1 '^BENCH' "$log")"
  elif [ "$points" -eq 0 ]; then
    verdict="no reset point was run"
  fi
  if [ -z "$verdict" ]; then
    echo "$name: PASS seed $seed, $points reset points in $(( $(date +%s) - start )) s"
  else
    grep -E 'ERROR|%Error' "$log" | head -n 3 | sed "s/^/$name:   /" || true
    echo "$name: FAIL seed $seed, $verdict"
    failed=$((failed + 1))
  fi
done

# Give the verdict
if [ "$failed" -ne 0 ]; then
  echo "$name: FAIL, $failed of ${#seeds[@]} runs failed"
  exit 1
fi
echo "$name: PASS, ${#seeds[@]} runs"
