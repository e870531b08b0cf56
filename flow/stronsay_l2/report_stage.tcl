# stronsay_l2 after a stage, at one corner in one mode: timing, clock tree, cells

set reports $::env(REPORTS)
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
file mkdir $reports

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $reports/${stage}_$corner.spef
  read_spef $reports/${stage}_$corner.spef
} else {
  set_wire_rc -clock -layer M5
}

# timing with the scan ports held as in sign-off
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) ne "extracted"} {
  estimate_parasitics -placement
}
set stem $reports/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
source [file join [file dirname [info script]] failing_paths.tcl]
write_failing_paths ${stem}_failing.tsv 200
# hold ends within 3 ps, which the touch-up after the ECO pads (touchup.tcl)
write_hold_paths ${stem}_hold_near.tsv 200 3.0
set lines [list \
  "stage           $stage" \
  "mode            $mode" \
  "corner          $corner" \
  "setup_ws_ps     [format %.1f [worst_slack -max]]" \
  "setup_tns_ps    [format %.1f [total_negative_slack -max]]" \
  "hold_ws_ps      [format %.1f [worst_slack -min]]" \
  "hold_tns_ps     [format %.1f [total_negative_slack -min]]"]

# clock arrival at the registers, midway between early and late, as the port budgets count it
set block [ord::get_db_block]
proc register_arrivals {clock} {
  set block [ord::get_db_block]
  set found {}
  set banks {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [[[$block findInst $name] getMaster] getName]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {$master eq "l2_bank"} {
      lappend banks [format "%s %.1f" $name $arrival]
    } elseif {![string match ICG* $master]} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  list $found $banks
}

# Registers that a core or register port reaches in one step, which sign-off holds near the mean.
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {req_* rsp_* ahb_*}]
set data_outputs [get_ports -filter "direction == output" {req_* rsp_* ahb_*}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  dict set port_registers "[get_full_name [get_cells -of_objects $pin]]/CLK" 1
}

foreach clock {core_clk fabric_clk} {
  lassign [register_arrivals $clock] arrivals banks
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set farthest 0.0
  dict for {pin arrival} $arrivals {
    if {[dict exists $port_registers $pin] && abs($arrival - $mean) > abs($farthest)} {
      set farthest [expr {$arrival - $mean}]
    }
  }
  lappend lines \
    [format "%-15s %d registers, mean %.1f ps, %.1f to %.1f ps" $clock [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \
    [format "%-15s port registers at most %+.1f ps from the mean" "" $farthest]
  if {[llength $banks]} {
    lappend lines [format "%-15s partition pins %s" "" [join $banks ", "]]
  }
}
with_output_to_variable skew { report_clock_skew -digits 1 }
set skew_lines [lmap line [split $skew \n] { expr {[regexp {setup skew|^Clock} $line] ? [string trim $line] : [continue]} }]
lappend lines "clock_skew      [join $skew_lines {; }]"

# trunk: the tree's cells from the clock pin down to the taps at the bank rows
proc trunk {net depth} {
  set found {}
  if {$depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set out [[$inst findITerm Y] getNet]
    lappend found [format "%s%s %s at (%.1f, %.1f) drives %d" [string repeat "  " $depth] [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [$out getITerms]] - 1}]]
    lappend found {*}[trunk $out [expr {$depth + 1}]]
  }
  return $found
}
set tree [open ${stem}_trunk.rpt w]
puts $tree [join [trunk [[$block findBTerm core_clk] getNet] 0] \n]
close $tree

# cells, buffers, thresholds, area
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 buffers 0 clock 0 hold 0 slvt 0 area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {^clk(buf|load)} [$inst getName]]} { dict incr counts clock }
  if {[string match hold* [$inst getName]]} { dict incr counts hold }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}
lappend lines "cells           [dict get $counts cells]" \
  "buffers         [dict get $counts buffers] (clock [dict get $counts clock], hold [dict get $counts hold])" \
  "slvt_pct        [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]" \
  "cell_area_um2   [format %.1f [dict get $counts area]]"

set summary [open $stem.rpt w]
puts $summary [join $lines \n]
close $summary
