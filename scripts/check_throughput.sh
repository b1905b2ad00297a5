#!/usr/bin/env bash
# Egress throughput at reduced rate
set -euo pipefail
cd "$(dirname "$0")/.."

# Extra plusargs go to the run, for example +ready_duty=50
extra=("$@")
limit=99
work=build/throughput
mkdir -p "$work"

# Take the files, the reduced-rate backpressure run and the period from design.json
echo "throughput: reading design.json"
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
runs = [args for args in bench["plusargs"] if "+test=backpressure" in args.split() and "+reduced" in args.split()]
if len(runs) != 1:
    sys.exit("throughput: design.json has no single reduced-rate backpressure run")
with open(f"{work}/files", "w") as out:
    out.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(f"{work}/top", "w") as out:
    out.write(bench["top"] + "\n")
with open(f"{work}/timescale", "w") as out:
    out.write(bench.get("timescale", "1ns/1ps") + "\n")
with open(f"{work}/plusargs", "w") as out:
    out.write(runs[0] + f" +period_ns={design['clocks'][0]['period_ns']}\n")
EOF
read -r top < "$work/top"
read -r timescale < "$work/timescale"
read -r plusargs < "$work/plusargs"
mapfile -t files < "$work/files"

# Model the kit cells of the clock wrappers from Liberty; the gate has its own model
if [ ! -f "$work/cells.v" ]; then
  echo "throughput: cell models from Liberty"
  scripts/clock_cells.sh "$work/cells.v"
fi

# Build the bench as design.json states it, unless no input is newer
sources=("$work/cells.v" sim/icg_model.v sim/fakeram_256x128.sv "${files[@]}")
if [ -x "$work/obj/bench" ] && [ -z "$(find "${sources[@]}" design.json -newer "$work/obj/bench")" ]; then
  echo "throughput: sources unchanged, kept the built bench"
else
  echo "throughput: building $top"
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module "$top" -o bench -j 3 \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "throughput: FAIL, the bench did not build"
    exit 1
  fi
fi

# Run the reduced-rate run
read -r -a args <<< "$plusargs"
echo "throughput: running ${args[*]} ${extra[*]}"
if ! timeout 300 "$work/obj/bench" "${args[@]}" "${extra[@]}" > "$work/run.log" 2>&1; then
  tail -n 5 "$work/run.log"
  echo "throughput: FAIL, the run crashed or timed out"
  exit 1
fi
grep -E "FIGURE|window:|ERROR" "$work/run.log" || true
if ! grep -q "^BENCH PASS" "$work/run.log" || grep -q "BENCH FAIL" "$work/run.log"; then
  echo "throughput: FAIL, the run did not pass"
  exit 1
fi

# Hold the figure to the limit
figure=$(awk '$1 == "FIGURE" && $2 == "egress_throughput_reduced_pct" { print $3 }' "$work/run.log")
if [ -z "$figure" ]; then
  echo "throughput: FAIL, no egress_throughput_reduced_pct in the run"
  exit 1
fi
if awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value + 0 >= limit) }'; then
  echo "throughput: PASS, $figure% at reduced rate (at least $limit%)"
else
  echo "throughput: FAIL, $figure% at reduced rate (at least $limit%)"
  exit 1
fi
