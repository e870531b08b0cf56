# Flat timing of the whole design at one corner in one mode, with every path that crosses a partition boundary

source [file join [file dirname [info script]] flat_design.tcl]

# Placed databases have no tree yet, so their clocks stay ideal.
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set copy_names [lsort -dictionary [lmap cell $copies { get_full_name $cell }]]

# Arrival at the boundary: the latest (setup) or earliest (hold) arrival at the leaf pins of the copy's own
# net, its loads on the way in and its driver on the way out. It is read from the pins rather than from the
# points of the path, because the points lose their pin for a stretch of about a thousand paths in a long
# session.
proc boundary_arrival {pin delay} {
  set side [get_property $pin direction]
  set arrivals {}
  foreach leaf [get_pins -of_objects [get_nets [list [get_full_name $pin]]] -filter "direction == $side"] {
    foreach edge {rise fall} {
      set arrival [get_property $leaf arrival_${delay}_$edge]
      if {$arrival ne "" && abs($arrival) < 1e6} { lappend arrivals $arrival }
    }
  }
  if {![llength $arrivals]} { return - }
  format %.1f [tcl::mathfunc::$delay {*}$arrivals]
}

proc path_fields {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay]
  if {![llength $ends]} { return [list - - - -] }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [boundary_arrival $pin $delay] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc end_fields {ends} {
  if {![llength $ends]} { return [list - - -] }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# crossing paths, one row a pin of a copy
set paths [open $::env(PATHS) w]
puts $paths [join {copy pin direction outside_pins setup_slack_ps setup_arrival_ps setup_start setup_end \
  hold_slack_ps hold_arrival_ps hold_start hold_end} "\t"]
foreach copy $copy_names {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    if {[llength [get_property $pin clocks]]} continue
    set direction [get_property $pin direction]

    # pins on the net outside the copy; none where the top leaves the port open
    set outside 0
    foreach net [get_nets -of_objects $pin] {
      incr outside [expr {[llength [get_pins -of_objects $net]] - 1}]
    }
    puts $paths [join [list $copy [get_property $pin name] $direction $outside \
      {*}[path_fields $pin max] {*}[path_fields $pin min]] "\t"]
  }
}
close $paths

# Each copy's registers: the mean early and late core clock arrival, against which its port budgets are
# counted, and the worst path that starts and ends inside the copy. SRAMs are left out of the mean, as the
# partition's SDC leaves them out of its reference.
set register_pins [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash < 0} continue
  dict lappend register_pins [string range $name 0 $slash-1] $pin
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  if {$slash >= 0} { dict lappend register_cells [string range $name 0 $slash-1] $cell }
}

set report [open $::env(COPIES) w]
puts $report [join {copy registers clock_early_ps clock_late_ps inside_setup_slack_ps inside_setup_start \
  inside_setup_end inside_hold_slack_ps inside_hold_start inside_hold_end} "\t"]
foreach copy $copy_names {
  if {![dict exists $register_pins $copy] || ![dict exists $register_cells $copy]} {
    utl::error CHK 21 "crossing.tcl: no core_clk register in $copy"
  }
  set pins [dict get $register_pins $copy]
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {"" in $early || "" in $late} { utl::error CHK 22 "crossing.tcl: a register of $copy has no clock arrival" }
  set cells [dict get $register_cells $copy]
  puts $report [join [list $copy [llength $pins] \
    [format %.1f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] \
    {*}[end_fields [find_timing_paths -from $cells -to $cells -path_delay max]] \
    {*}[end_fields [find_timing_paths -from $cells -to $cells -path_delay min]]] "\t"]
}
close $report

# whole design: slack, violating endpoints and the worst path of each check
set summary [open $::env(SUMMARY) w]
puts $summary "mode $::env(MODE)"
puts $summary "corner $::env(CORNER)"
puts $summary "copies [llength $copies]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
foreach delay {max min} check {setup hold} {
  set violators 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} { incr violators }
  }
  puts $summary "${check}_violators $violators"
}
foreach delay {max min} check {setup hold} {
  set end [lindex [find_timing_paths -path_delay $delay] 0]
  puts $summary "${check}_worst_start [get_full_name [get_property $end startpoint]]"
  puts $summary "${check}_worst_end [get_full_name [get_property $end endpoint]]"
}
close $summary
