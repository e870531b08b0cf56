# write_failing_paths FILE COUNT: the worst failing setup and hold paths, one a line
# (check, slack in ps, startpoint, endpoint), with OpenSTA's path search

proc write_failing_paths {file count} {
  set out [open $file w]
  puts $out "check\tslack_ps\tstartpoint\tendpoint"
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -slack_max 0 -sort_by_slack] {
      puts $out [format "%s\t%.1f\t%s\t%s" $check [expr {[get_property $path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}
