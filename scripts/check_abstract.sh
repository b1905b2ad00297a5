#!/usr/bin/env bash
# Timing models against the routed netlist at the block's ports
set -euo pipefail

views=$1
build=$2
work=$3
constraints=${SDC_DIR:-$views}
netlist_work=${NETLIST_WORK:-$work}
limit=${ABSTRACT_LIMIT_PS:-4}
jobs=${THREADS:-3}
stage=${STAGE:-6_final}
cases="full:slow full:fast reduced:slow reduced:fast shift:slow"
design=quilotoa_rab
mkdir -p "$work" "$netlist_work"

# Check the inputs
for file in "$build/$stage.v" "$build/$stage.spef"; do
  test -s "$file" || { echo "check_abstract: FAIL, $file is missing"; exit 1; }
done
for case in $cases; do
  mode=${case%:*}
  corner=${case#*:}
  name=$([ "$corner" = slow ] && echo SS || echo FF)
  for file in "$views/${design}_${mode}_$name.lib" "$views/${design}_${mode}_${name}_early.lib" \
      "$constraints/${design}_$mode.sdc"; do
    test -s "$file" || { echo "check_abstract: FAIL, $file is missing"; exit 1; }
  done
done

# Wrap the model, every port passed straight through
wrapper=$work/wrapper.v
awk -v design=$design '
  /^module /{inside = 1}
  inside && /^ (input|output) / {declaration[++count] = $0; name = $NF; sub(/;$/, "", name); port[count] = name}
  /^ *wire /{exit}
  END {
    if (!count) exit 1
    printf "module %s_wrapper (", design
    for (i = 1; i <= count; i++) printf "%s%s", port[i], (i < count ? ", " : ");\n")
    for (i = 1; i <= count; i++) print declaration[i]
    printf " %s u_block (\n", design
    for (i = 1; i <= count; i++) printf "  .%s(%s)%s\n", port[i], port[i], (i < count ? "," : "")
    print " );"
    print "endmodule"
  }' "$build/$stage.v" > "$wrapper" || { echo "check_abstract: FAIL, no ports found in $build/$stage.v"; exit 1; }
echo "check_abstract: wrapper with $(grep -c '^ \(input\|output\)' "$wrapper") port declarations"

# Time both views of every case
# The netlist tables are kept while the netlist, parasitics and constraints
# are older, so a second set of models reuses them.
sessions=$work/sessions.txt
: > "$sessions"
for case in $cases; do
  mode=${case%:*}
  corner=${case#*:}
  name=$([ "$corner" = slow ] && echo SS || echo FF)
  echo "abstract $mode $corner $views/${design}_${mode}_$name.lib $work/${mode}_${corner}_abstract" \
    "$views/${design}_${mode}_${name}_early.lib" >> "$sessions"
  table=$netlist_work/${mode}_${corner}_netlist
  fresh=1
  for file in "$build/$stage.v" "$build/$stage.spef" "$constraints/${design}_$mode.sdc" scripts/check_abstract.tcl; do
    [ "$table.txt" -nt "$file" ] && [ "$table.tree.txt" -nt "$file" ] || fresh=0
  done
  if [ $fresh = 1 ]; then
    echo "check_abstract: kept $table.txt"
  else
    echo "netlist $mode $corner - $table" >> "$sessions"
  fi
done

run_session() {
  local view=$1 mode=$2 corner=$3 liberty=$4 table=$5 early=${6:-}
  rm -f "$table.txt" "$table.tree.txt"
  if VIEW=$view MODE=$mode CORNER=$corner LIBERTY=$liberty EARLY_LIBERTY=$early TABLE=$table.txt \
      SDC=$CONSTRAINTS/quilotoa_rab_$mode.sdc NETLIST=$BUILD/$STAGE.v SPEF=$BUILD/$STAGE.spef \
      WRAPPER=$WRAPPER timeout 1800 sta -no_splash -exit scripts/check_abstract.tcl > "$table.log" 2>&1 \
      && [ -s "$table.txt" ] && [ -s "$table.tree.txt" ]; then
    echo "check_abstract: $view view, $mode mode, $corner corner: $(grep 'ports timed' "$table.log" | sed 's/.*: //')," \
      "$(grep 'clock tree paths, table' "$table.log" | sed 's/^check_abstract: //; s/, table.*//')"
  else
    echo "check_abstract: $view view, $mode mode, $corner corner: FAILED, see $table.log"
    return 1
  fi
}
export -f run_session
export CONSTRAINTS=$constraints BUILD=$build STAGE=$stage WRAPPER=$wrapper
echo "check_abstract: $(wc -l < "$sessions") timing sessions, $jobs at a time"
if ! xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ < "$sessions"; then
  echo "check_abstract: FAIL, a timing session failed"
  exit 1
fi

# Compare the views port by port
# A port timed in one view only counts as a miss. A group that neither view
# times (the test ports in the functional modes) is reported as such.
report=$work/report.txt
for case in $cases; do
  mode=${case%:*}
  corner=${case#*:}
  join <(sort "$work/${mode}_${corner}_abstract.txt") <(sort "$netlist_work/${mode}_${corner}_netlist.txt") \
    | awk -v label="$mode/$corner" '{print label, $0}'
done | awk -v limit="$limit" -v cases="$cases" '
  function group(port) {
    if (port ~ /^plane_release_/) return "release"
    if (port ~ /^plane[0-3]_/) return "planes"
    if (port == "egress_clk") return "egress_clk"
    if (port ~ /^egress_/) return "egress"
    if (port ~ /^ahb_/) return "ahb"
    if (port == "irq") return "irq"
    if (port ~ /^(scan_|test_mode)/) return "test"
    if (port ~ /_rst_n$/) return "resets"
    return "other"
  }
  function compare(name, check, model, netlist,    difference) {
    if (model == "-" && netlist == "-") return
    if (model == "-" || netlist == "-") {
      missing[name]++
      if (!(name in missing_port)) missing_port[name] = $2 " " $1 " " check " (" model " against " netlist ")"
      return
    }
    difference = model - netlist
    if (difference < 0) difference = -difference
    compared[name]++
    if (!((name, check) in worst) || difference > worst[name, check]) {
      worst[name, check] = difference
      worst_port[name, check] = $2 " " $1 " (" model " against " netlist ")"
    }
    if (!((name, check, $1) in by_case) || difference > by_case[name, check, $1]) {
      by_case[name, check, $1] = difference
    }
  }
  $3 != $6 {
    printf "check_abstract: FAIL, %s is an %s in the model and an %s in the netlist\n", $2, $3, $6
    failed = 1
    next
  }
  {
    name = group($2) " " $3 "s"
    seen[name] = 1
    compare(name, "setup", $4, $7)
    compare(name, "hold", $5, $8)
  }
  END {
    split("planes release egress egress_clk ahb irq test resets other", order, " ")
    count = split(cases, case_list, " ")
    header = sprintf("%-26s", "largest difference (ps)")
    for (k = 1; k <= count; k++) {
      sub(/:/, "/", case_list[k])
      header = header sprintf(" %13s", case_list[k])
    }
    for (i = 1; i <= 9; i++) {
      for (d = 1; d <= 2; d++) {
        name = order[i] (d == 1 ? " inputs" : " outputs")
        if (!(name in seen)) continue
        if (!compared[name] && !missing[name]) {
          printf "check_abstract: %s pass, no port timed in either view\n", name
          continue
        }
        for (c = 1; c <= 2; c++) {
          check = (c == 1 ? "setup" : "hold")
          if (!((name, check) in worst)) continue
          verdict = (worst[name, check] > limit ? "FAIL" : "pass")
          if (verdict == "FAIL") failed = 1
          printf "check_abstract: %s %s %s, largest difference %.2f ps (limit %s) at %s\n", name, check, verdict, worst[name, check], limit, worst_port[name, check]
          figure = name "_" check
          gsub(/ /, "_", figure)
          printf "FIGURE abstract_difference_ps_%s %.2f\n", figure, worst[name, check]
          row = sprintf("%-26s", name " " check)
          for (k = 1; k <= count; k++) {
            value = ((name, check, case_list[k]) in by_case) ? sprintf("%.2f", by_case[name, check, case_list[k]]) : "-"
            row = row sprintf(" %13s", value)
          }
          table[++rows] = row
        }
        if (missing[name]) {
          printf "check_abstract: %s FAIL, %d ports timed in one view only, first %s\n", name, missing[name], missing_port[name]
          failed = 1
        }
      }
    }
    if (rows) print "check_abstract: " header
    for (r = 1; r <= rows; r++) print "check_abstract: " table[r]
    exit failed
  }' > "$report" && status=0 || status=$?

# Compare the clock tree paths of both models with the netlist's
# They take the ports' limit, because an error in the block's latency
# reaches every path that the chip times from its own registers to the
# block's, and hold there.
for case in $cases; do
  mode=${case%:*}
  corner=${case#*:}
  cat "$work/${mode}_${corner}_abstract.tree.txt" "$netlist_work/${mode}_${corner}_netlist.tree.txt" \
    | sed "s|^|$mode/$corner |"
done | awk -v limit="$limit" -v cases="$cases" '
  $3 == "clock" && NF == 4 {
    clock[$1, $2, $4] = 1
    view[$1, $2] = 1
    if (!($4 in known)) {
      known[$4] = 1
      ports[++port_count] = $4
    }
    next
  }
  $3 == "path" && NF == 8 {
    value[$1, $2, $4, $5, $6, $7] = $8
    next
  }
  {
    printf "check_abstract: FAIL, unread clock tree row: %s\n", $0
    failed = 1
  }
  END {
    count = split(cases, case_list, " ")
    split("min max", delays, " ")
    split("rise fall", edges, " ")
    for (k = 1; k <= count; k++) {
      sub(/:/, "/", case_list[k])
      label = case_list[k]
      if (!((label, "netlist") in view)) {
        printf "check_abstract: FAIL, no clock port in the netlist table of %s\n", label
        failed = 1
      }
      for (m = 1; m <= 2; m++) {
        model = (m == 1 ? "late" : "early")
        if (!((label, model) in view)) {
          printf "check_abstract: FAIL, no clock pin in the %s model of %s\n", model, label
          failed = 1
        }
        for (p = 1; p <= port_count; p++) {
          port = ports[p]
          if (((label, model, port) in clock) != ((label, "netlist", port) in clock)) {
            printf "check_abstract: FAIL, %s is a clock in one view only of %s (%s model)\n", port, label, model
            failed = 1
          }
          for (d = 1; d <= 2; d++) for (a = 1; a <= 2; a++) for (b = 1; b <= 2; b++) {
            delay = delays[d]
            source = edges[a]
            sink = edges[b]
            here = ((label, model, port, delay, source, sink) in value)
            there = ((label, "netlist", port, delay, source, sink) in value)
            if (!here && !there) continue
            where = label " " model " model, " delay " " source " to " sink
            if (!here || !there) {
              missing[port]++
              missing_case[port, label] = 1
              if (!(port in missing_at)) {
                missing_at[port] = where " (" (here ? value[label, model, port, delay, source, sink] : "-") " against " (there ? value[label, "netlist", port, delay, source, sink] : "-") ")"
              }
              continue
            }
            difference = value[label, model, port, delay, source, sink] - value[label, "netlist", port, delay, source, sink]
            if (difference < 0) difference = -difference
            compared[port]++
            if (!(port in worst) || difference > worst[port]) {
              worst[port] = difference
              worst_at[port] = where " (" value[label, model, port, delay, source, sink] " against " value[label, "netlist", port, delay, source, sink] ")"
            }
            if (!((port, label) in by_case) || difference > by_case[port, label]) by_case[port, label] = difference
          }
        }
      }
    }
    for (p = 1; p <= port_count; p++) {
      port = ports[p]
      if (!compared[port] && !missing[port]) {
        printf "check_abstract: clock tree paths of %s pass, none in either view\n", port
        continue
      }
      if (compared[port]) {
        verdict = (worst[port] > limit ? "FAIL" : "pass")
        if (verdict == "FAIL") failed = 1
        printf "check_abstract: clock tree paths of %s %s, largest difference %.2f ps (limit %s) at %s\n", port, verdict, worst[port], limit, worst_at[port]
        printf "FIGURE abstract_difference_ps_clock_tree_%s %.2f\n", port, worst[port]
      }
      if (missing[port]) {
        printf "check_abstract: clock tree paths of %s FAIL, %d paths in one view only, first at %s\n", port, missing[port], missing_at[port]
        failed = 1
      }
      row = sprintf("%-26s", "clock tree " port)
      for (k = 1; k <= count; k++) {
        if ((port, case_list[k]) in missing_case) cell = "one view"
        else if ((port, case_list[k]) in by_case) cell = sprintf("%.2f", by_case[port, case_list[k]])
        else cell = "-"
        row = row sprintf(" %13s", cell)
      }
      table[++rows] = row
    }
    header = sprintf("%-26s", "largest difference (ps)")
    for (k = 1; k <= count; k++) header = header sprintf(" %13s", case_list[k])
    if (rows) print "check_abstract: " header
    for (r = 1; r <= rows; r++) print "check_abstract: " table[r]
    exit failed
  }' >> "$report" || status=1

cat "$report"
if [ ! -s "$report" ]; then
  echo "check_abstract: FAIL, no comparison was made"
  exit 1
fi
if [ $status = 0 ]; then
  echo "check_abstract: PASS, every port group and clock tree path within $limit ps"
else
  echo "check_abstract: FAIL"
fi
exit $status
