# The partition alone with its port budgets, from the same netlist and parasitics as the flat design

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {![file readable $::env(PARTITION_NETLIST)]} { utl::error CHK 31 "no netlist $::env(PARTITION_NETLIST)" }
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(PARTITION)

read_spef $::env(PARTITION_SPEF)
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc end_fields {ends} {
  if {![llength $ends]} { return [list - - -] }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# worst path through each port
set paths [open $::env(PATHS) w]
puts $paths [join {pin direction setup_slack_ps hold_slack_ps} "\t"]
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]]} continue
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  puts $paths [join [list [get_full_name $port] $direction {*}$slacks] "\t"]
}
close $paths

# clock arrival at the registers, SRAMs left out
set early {}
set late {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
if {![llength $late] || "" in $early || "" in $late} { utl::error CHK 32 "flat_partition.tcl: no clock arrival at the registers" }

# whole partition, and the paths between its own registers
set cells [all_registers -cells]
set summary [open $::env(SUMMARY) w]
puts $summary "mode $::env(MODE)"
puts $summary "corner $::env(CORNER)"
puts $summary "registers [llength $late]"
puts $summary "clock_early_ps [format %.1f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]"
puts $summary "clock_late_ps [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
lassign [end_fields [find_timing_paths -from $cells -to $cells -path_delay max]] slack start end
puts $summary "inside_setup_slack_ps $slack"
puts $summary "inside_setup_start $start"
puts $summary "inside_setup_end $end"
lassign [end_fields [find_timing_paths -from $cells -to $cells -path_delay min]] slack start end
puts $summary "inside_hold_slack_ps $slack"
puts $summary "inside_hold_start $start"
puts $summary "inside_hold_end $end"
close $summary
