# Final l2_bank at one corner in one mode: timing on extracted wires, clock, cells

set reports $::env(REPORTS)
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
file mkdir $reports

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/final_$corner.spef
read_spef $reports/final_$corner.spef

# timing with the scan ports held as in sign-off
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set stem $reports/final_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
set lines [list \
  "mode          $mode" \
  "corner        $corner" \
  "setup_ws_ps   [format %.1f [worst_slack -max]]" \
  "setup_tns_ps  [format %.1f [total_negative_slack -max]]" \
  "hold_ws_ps    [format %.1f [worst_slack -min]]" \
  "hold_tns_ps   [format %.1f [total_negative_slack -min]]"]

# clock: mean arrival at the registers and its spread, leaving out SRAMs and clock gates, and
# slew at every clock pin
set block [ord::get_db_block]
set arrivals {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  set cell [get_cells -of_objects $pin]
  set master [[$block findInst [get_full_name $cell]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lappend lines "clock_mean_ps [format %.1f $mean]" \
  "clock_span_ps [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]" \
  "clock_slew_ps [format %.1f $slew]"

# cells, buffers, thresholds, area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set counts [dict create cells 0 buffers 0 hold 0 clock 0 slvt 0 area 0.0 fixed 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    dict set counts fixed [expr {[dict get $counts fixed] + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match hold* [$inst getName]]} { dict incr counts hold }
  if {[string match clkbuf* [$inst getName]]} { dict incr counts clock }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}
lappend lines "cells         [dict get $counts cells]" \
  "buffers       [dict get $counts buffers] (hold [dict get $counts hold], clock [dict get $counts clock])" \
  "slvt_pct      [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]" \
  "cell_area_um2 [format %.1f [dict get $counts area]]" \
  "utilization   [format %.1f [expr {100.0 * ([dict get $counts area] + [dict get $counts fixed]) / $core_area}]] %"

set summary [open $stem.rpt w]
puts $summary [join $lines \n]
close $summary
