# write_failing_paths FILE COUNT: the worst failing setup and hold paths, one a line
# (check, slack in ps, startpoint, endpoint), with OpenSTA's path search. A path's slack property comes in the
# session's time unit, which is the libraries' picosecond.

proc write_failing_paths {file count} {
  set out [open $file w]
  puts $out "check\tslack_ps\tstartpoint\tendpoint"
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -slack_max 0 -sort_by_slack] {
      puts $out [format "%s\t%.1f\t%s\t%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}

# write_hold_paths FILE COUNT LIMIT: the worst hold paths with less than LIMIT ps of slack, in the same columns
proc write_hold_paths {file count limit} {
  set out [open $file w]
  puts $out "check\tslack_ps\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay min -group_path_count $count -slack_max $limit -sort_by_slack] {
    puts $out [format "hold\t%.1f\t%s\t%s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}
