# Placed stronsay_l2 at SS in functional mode: timing, hub paths, cells, utilization, congestion

set reports $::env(REPORTS)
file mkdir $reports

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 50 -digits 1 > $reports/place_hold_ends.rpt

# hub transport
# Request side: the hub's queue and grant registers, the entry and port multiplexers and the wire to the
# banks' request pins. Response side: the banks' response flops to the stations, and the stations' registered
# grants through the entry and bank multiplexers to the port strips' response buffers.
set banks [get_cells -filter "ref_name == l2_bank" *]
set hub_registers [get_pins u_hub.*/CLK]
set transport [dict create \
  hub_to_bank [list -from $hub_registers -to [get_pins -of_objects $banks -filter "direction == input"]] \
  bank_to_hub [list -from [get_pins -of_objects $banks -filter "direction == output"] -to [get_pins u_hub.*/D]] \
  hub_to_port [list -from $hub_registers -to [get_pins gen_port*.u_rsp.*/D]] \
  port_to_hub [list -from [get_pins gen_port*.u_req.*/CLK] -to [get_pins u_hub.*/D]]]
set worst [dict create]
dict for {name ends} $transport {
  report_checks -path_delay max {*}$ends -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/place_$name.rpt
  set path [lindex [find_timing_paths -path_delay max {*}$ends] 0]
  dict set worst $name [format "%.1f ps slack, arrival %.1f ps" [get_property $path slack] [get_property $path arrival]]
}

# cells, utilization, thresholds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {[$die dx] / double($dbu) * [$die dy] / double($dbu)}]
set counts [dict create cells 0 taps 0 macros 0 flops 0 gates 0 slvt 0 area 0.0 macro_area 0.0 tap_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
  } else {
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
}
set free_area [expr {$die_area - [dict get $counts macro_area]}]
set used [expr {[dict get $counts area] + [dict get $counts tap_area]}]

set summary [open $reports/place_summary.rpt w]
puts $summary "die_um          [format {%.3f x %.3f} [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]"
puts $summary "cells           [dict get $counts cells] (taps [dict get $counts taps], partitions [dict get $counts macros])"
puts $summary "scan_flops      [dict get $counts flops]"
puts $summary "clock_gates     [dict get $counts gates]"
puts $summary "slvt_pct        [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
puts $summary "cell_area_um2   [format %.1f [dict get $counts area]]"
puts $summary "spine_util_pct  [format %.1f [expr {100.0 * $used / $free_area}]] (of the die outside the partitions)"
puts $summary "setup_wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
dict for {name figure} $worst {
  puts $summary [format "%-15s %s" $name $figure]
}
close $summary

# congestion
# A global route in this session, with the track plan, gives the overflow by layer in the log and the crowded
# gcell edges in the report, drawn as a map. Nothing of it is saved in the database.
source [file join [file dirname [info script]] track_plan.tcl]
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set ::env(REPORT) $reports/place_congestion.rpt
set ::env(IMAGE) $::env(CONGESTION_IMAGE)
set ::env(PIXELS_PER_UM) 2
source [file join [file dirname [info script]] congestion_map.tcl]
