# After global routing: slack at both corners on the routes' parasitics, for the gate before detailed routing

set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup %7.1f ps (TNS %9.1f)  hold %7.1f ps (TNS %9.1f)" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
source [file join [file dirname [info script]] failing_paths.tcl]
write_failing_paths $::env(REPORTS_DIR)/5_1_grt_failing.tsv 200
