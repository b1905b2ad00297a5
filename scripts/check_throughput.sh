#!/usr/bin/env bash
# Egress throughput at full and reduced rate
set -euo pipefail
cd "$(dirname "$0")/.."

# An optional --full or --reduced picks one part. Extra plusargs go to the runs,
# for example +ready_duty=50, and then the run logs end in _case
parts="full reduced"
case "${1:-}" in
  --full) parts="full"; shift ;;
  --reduced) parts="reduced"; shift ;;
esac
extra=("$@")
tag=""
if [ ${#extra[@]} -gt 0 ]; then
  tag="_case"
fi
limit=99
seeds=20
work=build/throughput
mkdir -p "$work"

# Take the files, the workload run, the reduced-rate backpressure run and the period from design.json
echo "throughput: reading design.json"
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
period = f" +period_ns={design['clocks'][0]['period_ns']}"
plusargs = [args.split() for args in bench["plusargs"]]
full = [args for args in plusargs if "+test=workload" in args]
reduced = [args for args in plusargs if "+test=backpressure" in args and "+reduced" in args]
if len(full) != 1:
    sys.exit("throughput: design.json has no single workload run")
if len(reduced) != 1:
    sys.exit("throughput: design.json has no single reduced-rate backpressure run")
with open(f"{work}/files", "w") as out:
    out.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(f"{work}/top", "w") as out:
    out.write(bench["top"] + "\n")
with open(f"{work}/timescale", "w") as out:
    out.write(bench.get("timescale", "1ns/1ps") + "\n")
with open(f"{work}/plusargs_full", "w") as out:
    out.write(" ".join(full[0]) + period + "\n")
with open(f"{work}/plusargs_reduced", "w") as out:
    out.write(" ".join(reduced[0]) + period + "\n")
EOF
read -r top < "$work/top"
read -r timescale < "$work/timescale"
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
      -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module "$top" -o bench -j 2 \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "throughput: FAIL, the bench did not build"
    exit 1
  fi
fi

# Run one part and show its progress lines; fails unless the run passes
run_part() {
  local part=$1
  local log=$work/run_$part$tag.log
  local args
  read -r -a args < "$work/plusargs_$part"
  echo "throughput: running ${args[*]} ${extra[*]}"
  set +e
  timeout 300 "$work/obj/bench" "${args[@]}" "${extra[@]}" 2>&1 | tee "$log" \
    | grep --line-buffered -E "sustained seed|FIGURE|window:|ERROR" | sed -u 's/^/throughput:   /'
  local status=${PIPESTATUS[0]}
  set -e
  if [ "$status" -ne 0 ]; then
    tail -n 5 "$log"
    echo "throughput: FAIL, the $part-rate run crashed or timed out"
    return 1
  fi
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "throughput: FAIL, the $part-rate run did not pass"
    return 1
  fi
}

# Compare a figure with the limit
hold() {
  local figure=$1
  local what=$2
  if awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value + 0 >= limit) }'; then
    echo "throughput: PASS, $figure% $what (at least $limit%)"
  else
    echo "throughput: FAIL, $figure% $what (at least $limit%)"
    return 1
  fi
}

# Full rate: the worst of the sustained figures of every seed
check_full() {
  local log=$work/run_full$tag.log
  local figure
  local summary
  run_part full || return 1
  awk '$1 == "FIGURE" && $2 == "egress_throughput_startup_pct" { print "throughput: start-up figure " $3 "% at the run seed, not held" }' "$log"
  figure=$(awk '$1 == "FIGURE" && $2 == "egress_throughput_pct" { print $3 }' "$log")
  if [ -z "$figure" ]; then
    echo "throughput: FAIL, no egress_throughput_pct in the full-rate run"
    return 1
  fi

  # Count the seeds and check that the figure is their worst
  summary=$(grep -o "sustained seed [0-9]*: [0-9.]*%" "$log" | tr -d '%' \
    | awk '{ n++; sum += $4; if (n == 1 || $4 < low) low = $4; if (n == 1 || $4 > high) high = $4 }
           END { if (n) printf "%d %.2f %.3f %.2f\n", n, low, sum / n, high; else print "0" }')
  read -r count low mean high <<< "$summary"
  echo "throughput: $count seeds, sustained min $low%, mean $mean%, max $high%"
  if [ "$count" -ne "$seeds" ]; then
    echo "throughput: FAIL, $count sustained seeds in the full-rate run, $seeds expected"
    return 1
  fi
  if [ "$low" != "$figure" ]; then
    echo "throughput: FAIL, egress_throughput_pct $figure is not the worst seed ($low)"
    return 1
  fi
  hold "$figure" "sustained at full rate, worst of $count seeds"
}

# Reduced rate: the backpressure run's own window
check_reduced() {
  local log=$work/run_reduced$tag.log
  local figure
  run_part reduced || return 1
  figure=$(awk '$1 == "FIGURE" && $2 == "egress_throughput_reduced_pct" { print $3 }' "$log")
  if [ -z "$figure" ]; then
    echo "throughput: FAIL, no egress_throughput_reduced_pct in the reduced-rate run"
    return 1
  fi
  hold "$figure" "at reduced rate"
}

# Run every part, whichever fails
status=0
for part in $parts; do
  "check_$part" || status=1
done
exit $status
