# Timing reports by mode and path group

# Worst setup slack at the slow corner for each path group, one row each
proc report_mode_slack {mode channel} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [concat [lsort $groups] {{path delay} asynchronous}] {
    set paths [find_timing_paths -path_delay max -path_group [list $group] -scenes slow \
      -sort_by_slack -group_path_count 1]
    set name [string map {" " _} $group]
    if {[llength $paths] == 0} {
      puts $channel [format "%-8s %-12s %10s" $mode $name -]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "%-8s %-12s %10.1f %s" $mode $name \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# Slack table, worst paths and totals of the session's mode and corner
# A session loads one corner, as sign-off does: with both loaded, the port
# budgets' reference arrivals mix the corners. The slow session writes the
# setup reports and the totals, the fast one the hold report and its worst
# slack, after it.
proc report_mode {stage mode corner} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir
  if {$corner eq "slow"} {
    set table [open $report_dir/${stage}_${mode}_slack.txt w]
    report_mode_slack $mode $table
    close $table
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} \
      -format full > $report_dir/${stage}_${mode}_setup.txt
    report_tns > $report_dir/${stage}_${mode}_tns.txt
    puts "report: $stage $mode, worst setup slack by path group at SS"
    set channel [open $report_dir/${stage}_${mode}_slack.txt r]
    puts -nonewline [read $channel]
    close $channel
  } else {
    report_checks -path_delay min -scenes fast -group_path_count 3 \
      -format full > $report_dir/${stage}_${mode}_hold.txt
    set channel [open $report_dir/${stage}_${mode}_tns.txt a]
    puts $channel "worst slack min [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    close $channel
    puts "report: $stage $mode, worst hold slack at FF [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  }
}
