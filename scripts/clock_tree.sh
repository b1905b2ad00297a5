#!/usr/bin/env bash
# Clock insertion delay and skew in both functional modes at both corners
set -uo pipefail
database=${1:?usage: clock_tree.sh DATABASE [LOG_DIR]}
logs=${2:-build/clock_tree}
mkdir -p "$logs"

if [ ! -s "$database" ]; then
  echo "clock_tree: FAIL, $database is missing or empty"
  exit 1
fi

# Run one session for each mode and corner
# Each session loads a single corner, so that the tree latencies of SS and
# FF never mix.
failed=0
for mode in full reduced; do
  for corner in SS FF; do
    log=$logs/${mode}_${corner}.log
    echo "clock_tree: $mode mode at $corner, log in $log"
    DATABASE=$database MODE=$mode CORNER=$corner SPEF=$logs/${mode}_${corner}.spef timeout 1800 \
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
done

if [ $failed -gt 0 ]; then
  echo "clock_tree: FAIL, $failed of 4 sessions missed a limit or did not finish"
  exit 1
fi
echo "clock_tree: PASS, insertion delay and skew within the limits in both modes at both corners"
