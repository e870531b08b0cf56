# Hold touch-up on the routed stronsay_l2: the hold ends that the ECO's single-corner stage reports list within
# 3 ps of a miss, padded with buffers and routed again.
#
# The ECO times both corners in one session. There, each clock's reference register for the port budgets (the SDC's
# at_mean_arrival) is the one nearest the mean arrival at both corners together. Sign-off and the stage reports time
# one corner a session, each with the register nearest that corner's own mean. In top-route-9 the two references
# stood 6.7 ps apart at the fast corner: three output ports that the ECO read at +5.0 ps of hold missed by up to
# 1.7 ps in the fast corner's own session. The near-miss lists of those sessions (TOUCHUP_LISTS, hold paths with
# less than 3 ps) are the input here. Each end gets enough buffers to reach the margin, and after routing the ECO's
# timer must read it better by that much, with its setup still met at the slow corner; else the stage fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_touchup.spef
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] eco_steps.tcl]

# the hold repair's own buffer; each gives 8 to 10 ps at the fast corner, of which 6 are counted
set touchup_cell BUFx2_ASAP7_75t_L
set touchup_cell_ps 6.0
set touchup_margin_ps 3.0
set touchup_setup_margin_ps 0.0

# worst hold slack of each end in the single-corner lists
set misses [dict create]
foreach list $::env(TOUCHUP_LISTS) {
  set file [open $list]
  set header [gets $file]
  if {$header ne "check\tslack_ps\tstartpoint\tendpoint"} {
    utl::error FLW 960 "touchup.tcl: $list does not start with the failing-path header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { utl::error FLW 961 "touchup.tcl: unread line in $list: $line" }
    lassign $fields check slack start end
    if {$check ne "hold" || ![string is double -strict $slack] || $slack > $touchup_margin_ps} {
      utl::error FLW 962 "touchup.tcl: not a hold path within the margin in $list: $line"
    }
    if {![dict exists $misses $end] || $slack < [dict get $misses $end]} { dict set misses $end $slack }
  }
  close $file
}

proc end_object {end} {
  set port [get_ports -quiet $end]
  if {[llength $port]} { return $port }
  set pin [get_pins -quiet $end]
  if {![llength $pin]} { utl::error FLW 965 "touchup.tcl: no port or pin $end" }
  return $pin
}

proc end_slack {end delay corner} {
  set paths [find_timing_paths -to [end_object $end] -path_delay $delay -corner $corner]
  if {![llength $paths]} { utl::error FLW 966 "touchup.tcl: no timed path to $end" }
  return [get_property [lindex $paths 0] slack]
}

extract
report_slack touchup-before

if {[dict size $misses]} {
  set start [dict create]
  dict for {end miss} $misses {
    dict set start $end [end_slack $end min fast]
  }
  set before [start_edit]
  set added 0
  dict for {end miss} $misses {
    set need [expr {$touchup_margin_ps - $miss}]
    set count [expr {max(1, int(ceil($need / $touchup_cell_ps)))}]
    set object [end_object $end]
    for {set i 0} {$i < $count} {incr i} {
      if {[get_ports -quiet $end] ne ""} {
        insert_buffer -buffer_cell $touchup_cell -net [get_nets -of_objects $object] \
          -buffer_name hold_touchup -net_name hold_touchup
      } else {
        insert_buffer -buffer_cell $touchup_cell -load_pins $object -buffer_name hold_touchup -net_name hold_touchup
      }
      incr added
    }
    utl::info FLW 967 [format "touchup.tcl: %s hold slack %.1f ps, %d buffers" $end $miss $count]
  }
  reroute_changed $before touchup

  # each end must now read better by its miss and the margin, and still meet setup
  set short 0
  dict for {end miss} $misses {
    set gain [expr {[end_slack $end min fast] - [dict get $start $end]}]
    set setup [end_slack $end max slow]
    utl::info FLW 968 [format "touchup.tcl: %s hold %+.1f ps, setup %.1f ps at SS" $end $gain $setup]
    if {$gain < $touchup_margin_ps - $miss || $setup < $touchup_setup_margin_ps} { incr short }
  }
  if {$short} { utl::error FLW 969 "touchup.tcl: $short ends not mended" }
  utl::info FLW 970 "touchup.tcl: [dict size $misses] ends, $added buffers"
} else {
  utl::info FLW 970 "touchup.tcl: no hold end listed"
}

write_db $::env(RESULTS_DIR)/5_touchup.odb
