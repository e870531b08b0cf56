# Flat timing of every path that crosses a partition boundary, at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Placed databases have no tree yet, so their clocks stay ideal.
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Arrival at the boundary: the first point inside the copy on the way in, the last on the way out.
# A point without a pin or an arrival is skipped.
proc boundary_arrival {end copy direction} {
  set inside {}
  foreach point [get_property $end points] {
    if {[catch { list [get_full_name [get_property $point pin]] [get_property $point arrival] } found]} continue
    lassign $found name arrival
    if {[string match "$copy/*" $name]} {
      lappend inside $arrival
    }
  }
  if {![llength $inside]} { return - }
  format %.1f [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]
}

proc path_fields {pin delay copy direction} {
  set ends [find_timing_paths -through $pin -path_delay $delay]
  if {![llength $ends]} { return [list - - - -] }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [boundary_arrival $end $copy $direction] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set paths [open $::env(PATHS) w]
puts $paths [join {copy pin direction outside_pins setup_slack_ps setup_arrival_ps setup_start setup_end \
  hold_slack_ps hold_arrival_ps hold_start hold_end} "\t"]
foreach copy [lsort -dictionary [lmap cell $copies { get_full_name $cell }]] {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    if {[llength [get_property $pin clocks]]} continue
    set direction [get_property $pin direction]

    # pins on the net outside the copy; none where the top leaves the port open
    set outside 0
    foreach net [get_nets -of_objects $pin] {
      incr outside [expr {[llength [get_pins -of_objects $net]] - 1}]
    }
    puts $paths [join [list $copy [get_property $pin name] $direction $outside \
      {*}[path_fields $pin max $copy $direction] {*}[path_fields $pin min $copy $direction]] "\t"]
  }
}
close $paths

set summary [open $::env(SUMMARY) w]
puts $summary "corner $::env(CORNER)"
puts $summary "copies [llength $copies]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
foreach delay {max min} check {setup hold} {
  set end [lindex [find_timing_paths -path_delay $delay] 0]
  puts $summary "${check}_worst_start [get_full_name [get_property $end startpoint]]"
  puts $summary "${check}_worst_end [get_full_name [get_property $end endpoint]]"
}
close $summary
