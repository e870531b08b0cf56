# Placed l2_bank at SS in functional mode: timing, cells, utilization and congestion

set reports $::env(REPORTS)
file mkdir $reports

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $::env(BANK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_setup_ends.rpt

# the bank's named paths: SRAM read through the ALU, same-word forward, reservation clear on
# a write, issue into the SRAM, and the partition's ports
set results [get_cells -hier *result_data_q*]
close [open $reports/place_paths.rpt w]
foreach {title from to} [list \
  "SRAM read to result register" [get_cells -hier *u_macro] $results \
  "same-word forward" [get_cells -hier {*result_data_q* *previous_data_q*}] $results \
  "reservation clear on a write" [all_registers] [get_cells -hier *u_resv_table*] \
  "issue into the SRAM" [all_registers] [get_cells -hier *u_macro] \
  "request pins" [all_inputs] [all_registers] \
  "response pins" [all_registers] [all_outputs]] {
  set paths [open $reports/place_paths.rpt a]
  puts $paths "== $title"
  close $paths
  report_checks -path_delay max -from $from -to $to -digits 1 -fields {fanout cap slew} >> $reports/place_paths.rpt
}

# cells, utilization, thresholds
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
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
set used [expr {[dict get $counts area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]

set summary [open $reports/place_summary.rpt w]
puts $summary "die_um        [format {%.3f x %.3f} [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]"
puts $summary "core_um2      [format %.1f $core_area]"
puts $summary "cells         [dict get $counts cells] (taps [dict get $counts taps], macros [dict get $counts macros])"
puts $summary "scan_flops    [dict get $counts flops]"
puts $summary "clock_gates   [dict get $counts gates]"
puts $summary "slvt_pct      [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
puts $summary "cell_area_um2 [format %.1f [dict get $counts area]]"
puts $summary "utilization   [format %.1f [expr {100.0 * $used / $core_area}]] %"
puts $summary "setup_ws_ps   [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps  [format %.1f [total_negative_slack -max]]"
puts $summary "hold_ws_ps    [format %.1f [worst_slack -min]]"
close $summary

# congestion, by a global route of the placed design
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
