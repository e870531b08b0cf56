# Clock insertion delay and skew at the register clock pins, one row a clock

if {[info exists ::env(DATABASE)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  unset -nocomplain ::env(SCAN_PORTS_FREE)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(PARASITICS) eq "extract"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -$::env(PARASITICS)
  }
} else {
  source [file join [file dirname [info script]] flat_design.tcl]
}
set_propagated_clock [all_clocks]

# tree: buffers and inverters whose input carries a clock, in every level of the hierarchy
set tree_cells [dict create]
foreach cell [get_cells -hierarchical -filter "is_buffer == 1 || is_inverter == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] { dict incr tree_cells [get_property $clock name] }
  }
}

set clock_flops {}
set report [open $::env(REPORT) w]
puts $report [format "%-12s %8s %6s %14s %14s %8s %7s %14s %14s" clock sinks tree \
  latency_min_ps latency_max_ps skew_ps macros macro_min_ps macro_max_ps]

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_property $clock name]
  set rise [lindex [$clock waveform] 0]

  set tree [expr {[dict exists $tree_cells $name] ? [dict get $tree_cells $name] : 0}]

  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      utl::error CHK 11 "clock_tree.tcl: no arrival of $name at [get_full_name $pin]"
    }
    set entry [list [expr {$early - $rise}] [expr {$late - $rise}] [get_full_name $pin]]
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macros $entry
    } else {
      lappend flops $entry
    }
  }
  if {![llength $flops]} {
    utl::error CHK 12 "clock_tree.tcl: $name clocks no register"
  }
  if {!$tree} {
    utl::error CHK 13 "clock_tree.tcl: $name has no clock tree ([llength $flops] registers on the bare net)"
  }

  # Skew is the spread of the late arrivals; the minimum latency is the early one.
  set earliest [tcl::mathfunc::min {*}[lmap entry $flops { lindex $entry 0 }]]
  set lates [lmap entry $flops { lindex $entry 1 }]
  set latest [tcl::mathfunc::max {*}$lates]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
  set macro_range [list - -]
  if {[llength $macros]} {
    set macro_range [list [format %.1f [tcl::mathfunc::min {*}[lmap entry $macros { lindex $entry 0 }]]] \
      [format %.1f [tcl::mathfunc::max {*}[lmap entry $macros { lindex $entry 1 }]]]]
  }
  puts $report [format "%-12s %8d %6d %14.1f %14.1f %8.1f %7d %14s %14s" $name [llength $flops] $tree \
    $earliest $latest $skew [llength $macros] {*}$macro_range]
  lappend clock_flops $name $flops
}

# In the flat design the top's tree is balanced to the partitions' own, so each copy gets a row.
if {[info exists copies]} {
  puts $report "\n== latency by partition copy"
  puts $report [format "%-12s %-10s %8s %14s %14s %8s" clock part sinks latency_min_ps latency_max_ps skew_ps]
  foreach {name flops} $clock_flops {
    set parts [dict create]
    foreach entry $flops {
      set part top
      foreach copy $copies {
        if {[string match "[get_full_name $copy]/*" [lindex $entry 2]]} { set part [get_full_name $copy] }
      }
      dict lappend parts $part $entry
    }
    dict for {part entries} $parts {
      set lates [lmap entry $entries { lindex $entry 1 }]
      puts $report [format "%-12s %-10s %8d %14.1f %14.1f %8.1f" $name $part [llength $entries] \
        [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]] [tcl::mathfunc::max {*}$lates] \
        [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
    }
  }
}

# the timer's own views, for the reader
foreach command {{report_clock_latency -digits 1} {report_clock_skew -setup -digits 1} {report_clock_skew -hold -digits 1}} {
  with_output_to_variable text $command
  puts $report "\n== $command\n$text"
}
close $report
