#!/usr/bin/env bash
# Clock trees in both functional modes at SS, FF and TT
set -uo pipefail
global_route=0
if [ "${1:-}" = "--global-route" ]; then
  global_route=1
  shift
fi
database=${1:?usage: clock_tree.sh [--global-route] DATABASE [LOG_DIR]}
logs=${2:-build/clock_tree}
mkdir -p "$logs"

if [ ! -s "$database" ]; then
  echo "clock_tree: FAIL, $database is missing or empty"
  exit 1
fi

# Route an unrouted database globally once, for every session
# Without this option a placed database is timed on the placement estimate.
spef_in=""
if [ $global_route -eq 1 ]; then
  spef_in=$logs/global_route.spef
  echo "clock_tree: global routes of $database, log in $logs/global_route.log"
  if ! DATABASE=$database SPEF=$spef_in timeout 1800 \
      openroad -no_splash -exit scripts/clock_tree_grt.tcl > "$logs/global_route.log" 2>&1 \
      || [ ! -s "$spef_in" ]; then
    tail -n 20 "$logs/global_route.log"
    echo "clock_tree: FAIL, the global route of $database did not finish"
    exit 1
  fi
fi

# Run one session for each mode and corner
# Each session loads a single corner, so that the tree latencies of SS and
# FF never mix.
# Clock-pin slew is held at TT, in full mode only.
failed=0
sessions=0
for session in full:SS full:FF reduced:SS reduced:FF full:TT; do
  mode=${session%:*}
  corner=${session#*:}
  sessions=$((sessions + 1))
  log=$logs/${mode}_${corner}.log
  echo "clock_tree: $mode mode at $corner, log in $log"
  GLOBAL_ROUTE_SPEF=$spef_in DATABASE=$database MODE=$mode CORNER=$corner SPEF=$logs/${mode}_${corner}.spef timeout 1800 \
    openroad -no_splash -exit scripts/clock_tree.tcl > "$log" 2>&1
  status=$?
  grep -E '^(FIGURE|clock_tree: .*(FAIL|from|PASS))' "$log"
  if [ $status -ne 0 ] || ! grep -q '^clock_tree: PASS' "$log"; then
    if ! grep -q '^clock_tree: FAIL' "$log"; then
      tail -n 20 "$log"
      echo "clock_tree: FAIL, the $mode session at $corner ended with status $status"
    fi
    failed=$((failed + 1))
  fi
done

if [ $failed -gt 0 ]; then
  echo "clock_tree: FAIL, $failed of $sessions sessions missed a limit or did not finish"
  exit 1
fi
echo "clock_tree: PASS, insertion delay, skew and port-register spread within the limits in both modes at SS and FF, clock-pin slew at TT"
