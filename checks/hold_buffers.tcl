# Hold buffers of the routed top by the end that each one pads, and the scan chains' neighbour pairs, at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The flow's own view: scan_en free and the ports counted from the tree, as in the ECO that placed the buffers.
set ::clock_tree_built 1
set ::env(SCAN_PORTS_FREE) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_pattern {^hold([0-9]+|_touchup.*)$}
set partition $::env(PARTITION)

proc is_hold {inst} {
  regexp $::hold_pattern [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# driver of a net: "port NAME", "pin INST/PIN" or "none"
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] {}] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin [pin_name $iterm] $iterm] }
  }
  return [list none - {}]
}

# source of a net through buffers and inverters, with the hold buffers passed on the way
proc source_of {net} {
  set holds 0
  while 1 {
    lassign [driver $net] kind name iterm
    if {$kind ne "pin"} { return [list $kind $name $holds] }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} { return [list $kind $name $holds] }
    if {[is_hold $inst]} { incr holds }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# leaf buffer and clock gate above a clock pin
proc clock_parents {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list - -] }
  lassign [driver $net] kind leaf
  set leaf [lindex [split $leaf /] 0]
  list $leaf [clock_gate $net]
}

proc clock_gate {net} {
  upvar #0 clock_gates gates
  set key [$net getName]
  if {[info exists gates($key)]} { return $gates($key) }
  lassign [driver $net] kind name iterm
  set gate none
  if {$kind eq "pin"} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } elseif {[is_repeater $inst]} {
      set gate [clock_gate [[$inst findITerm A] getNet]]
    }
  }
  set gates($key) $gate
  return $gate
}

# clock pins from the root down to a clock pin; the last pin both paths share sets the pessimism removed
proc clock_path {iterm} {
  upvar #0 clock_paths paths
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set key [$net getName]
  if {![info exists paths($key)]} {
    lassign [driver $net] kind name driver_iterm
    set paths($key) {}
    if {$kind eq "pin"} {
      set inst [$driver_iterm getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL"} { set paths($key) [concat [clock_path $input] [list $name]] }
    }
  }
  return $paths($key)
}

proc common_pessimism {launch capture} {
  if {$launch eq "NULL" || $capture eq "NULL"} { return - }
  set common {}
  foreach a [clock_path $launch] b [clock_path $capture] {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} { return 0.00 }
  set pin [get_pins $common]
  format %.2f [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

proc clock_pin_of {inst} {
  foreach name {CLK core_clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc arrivals {iterm} {
  if {$iterm eq "NULL"} { return [list - -] }
  set pin [get_pins [pin_name $iterm]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return [list - -] }
  list [format %.2f $early] [format %.2f $late]
}

# hold buffer trees: each head is a hold buffer whose input does not come from another one
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend holds $inst }
}
if {![llength $holds]} { utl::error CHK 40 "hold_buffers.tcl: no instance matches $hold_pattern" }

# Each tree's buffers are shared out evenly among the ends below them, so the shares add up to the count.
proc walk {inst} {
  set ends {}
  set output [$inst findITerm Y]
  set net [$output getNet]
  foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName] 1] }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    if {[is_hold $load]} {
      foreach end [walk $load] {
        lassign $end kind name depth
        lappend ends [list $kind $name [expr {$depth + 1}]]
      }
    } else {
      lappend ends [list pin [pin_name $iterm] 1]
    }
  }
  return $ends
}

proc share {inst} {
  upvar #0 shares shares
  set ends [walk $inst]
  set count [llength $ends]
  foreach end $ends {
    set key [lrange $end 0 1]
    if {![info exists shares($key)]} { set shares($key) 0.0 }
    set shares($key) [expr {$shares($key) + 1.0 / $count}]
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [is_hold $load]} { share $load }
  }
}

set trees {}
foreach inst $holds {
  lassign [driver [[$inst findITerm A] getNet]] kind name iterm
  if {$kind eq "pin" && [is_hold [$iterm getInst]]} continue
  lappend trees $inst
}

set ends_file [open $::env(OUT)/ends.tsv w]
puts $ends_file [join {tree end end_kind end_cell source_kind source buffers buffer_share slack_ps \
  startpoint endpoint launch_pin launch_early_ps launch_late_ps capture_pin capture_early_ps capture_late_ps required_ps \
  arrival_ps buffer_delay_ps launch_leaf capture_leaf launch_gate capture_gate distance_um} "\t"]

# delay from the first hold buffer's input to the last one's output on a path
proc hold_delay {path} {
  set first_in {}
  set last_out {}
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+|hold_touchup[^/]*)/(A|Y)$} $pin_name -> inst_name term_name]} {
      if {$term_name eq "A" && $first_in eq ""} { set first_in [get_property $point arrival] }
      if {$term_name eq "Y"} { set last_out [get_property $point arrival] }
    }
  }
  if {$first_in eq "" || $last_out eq ""} { return 0.00 }
  format %.2f [expr {$last_out - $first_in}]
}

proc end_row {tree kind name depth} {
  upvar #0 shares shares block block
  set key [list $kind $name]
  set row [list [$tree getName] $name]
  if {$kind eq "port"} {
    lappend row port -
    set object [get_ports $name]
  } else {
    lassign [split $name /] inst_name term_name
    set end_inst [$block findInst $inst_name]
    lappend row $term_name [[$end_inst getMaster] getName]
    set object [get_pins $name]
  }
  lassign [source_of [[$tree findITerm A] getNet]] source_kind source
  lappend row $source_kind $source $depth [format %.4f $shares($key)]

  # worst hold path through the end
  set found [find_timing_paths -through $object -path_delay min]
  if {![llength $found]} {
    return [concat $row [lrepeat 16 -]]
  }
  set path [lindex $found 0]
  set start [get_full_name [get_property $path startpoint]]
  if {[catch { get_property $path endpoint_clock_pin } capture_pin]} { set capture_pin "" }
  set last [lindex [get_property $path points] end]
  set buffer_delay [hold_delay $path]

  # launch and capture registers by their clock pins
  set launch_iterm NULL
  set launch_inst NULL
  if {[regexp {^(.*)/([^/]+)$} $start -> start_inst start_term]} {
    set launch_inst [$block findInst $start_inst]
    if {$launch_inst ne "NULL"} { set launch_iterm [clock_pin_of $launch_inst] }
  }
  set capture_iterm NULL
  set capture_inst NULL
  if {$capture_pin ne ""} {
    set capture_name [get_full_name $capture_pin]
    regexp {^(.*)/([^/]+)$} $capture_name -> capture_inst_name capture_term
    set capture_inst [$block findInst $capture_inst_name]
    set capture_iterm [$capture_inst findITerm $capture_term]
  }
  lassign [expr {$launch_iterm eq "NULL" ? {- -} : [clock_parents $launch_iterm]}] launch_leaf launch_gate
  lassign [expr {$capture_iterm eq "NULL" ? {- -} : [clock_parents $capture_iterm]}] capture_leaf capture_gate
  set distance -
  if {$launch_inst ne "NULL" && $capture_inst ne "NULL"} {
    lassign [centre $launch_inst] x0 y0
    lassign [centre $capture_inst] x1 y1
    set distance [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  concat $row [list [format %.2f [get_property $path slack]] $start [get_full_name [get_property $path endpoint]] \
    [expr {$launch_iterm eq "NULL" ? "-" : [pin_name $launch_iterm]}] {*}[arrivals $launch_iterm] \
    [expr {$capture_iterm eq "NULL" ? "-" : [pin_name $capture_iterm]}] {*}[arrivals $capture_iterm] \
    [format %.2f [get_property $last required]] [format %.2f [get_property $last arrival]] $buffer_delay \
    $launch_leaf $capture_leaf $launch_gate $capture_gate $distance]
}

array unset shares
foreach tree $trees { share $tree }
set rows 0
foreach tree $trees {
  foreach end [walk $tree] {
    lassign $end kind name depth
    puts $ends_file [join [end_row $tree $kind $name $depth] "\t"]
    incr rows
  }
}
close $ends_file

# every scan input of a top flop or a partition, and every scan output port, with what drives it
set pairs_file [open $::env(OUT)/scan_pairs.tsv w]
puts $pairs_file [join {capture capture_cell source_kind source hold_buffers launch_early_ps launch_late_ps \
  capture_early_ps capture_late_ps common_pessimism_ps launch_leaf capture_leaf launch_gate capture_gate distance_um \
  slack_ps required_ps arrival_ps buffer_delay_ps} "\t"]
set scan_inputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_inputs [$inst findITerm SI]
  } elseif {$master eq $partition} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend scan_inputs $iterm }
    }
  }
}
foreach iterm $scan_inputs {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error CHK 41 "hold_buffers.tcl: [pin_name $iterm] is not connected" }
  lassign [source_of $net] source_kind source passed
  set capture_clock [clock_pin_of $inst]
  set launch_clock NULL
  set launch_inst NULL
  if {$source_kind eq "pin"} {
    set launch_inst [$block findInst [lindex [split $source /] 0]]
    set launch_clock [clock_pin_of $launch_inst]
  }
  lassign [expr {$launch_clock eq "NULL" ? {- -} : [clock_parents $launch_clock]}] launch_leaf launch_gate
  lassign [clock_parents $capture_clock] capture_leaf capture_gate
  set distance -
  if {$launch_inst ne "NULL"} {
    lassign [centre $launch_inst] x0 y0
    lassign [centre $inst] x1 y1
    set distance [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  set timing [list - - - -]
  set found [find_timing_paths -to [get_pins [pin_name $iterm]] -path_delay min]
  if {[llength $found]} {
    set path [lindex $found 0]
    set last [lindex [get_property $path points] end]
    set timing [list [format %.2f [get_property $path slack]] [format %.2f [get_property $last required]] \
      [format %.2f [get_property $last arrival]] [hold_delay $path]]
  }
  puts $pairs_file [join [list [pin_name $iterm] [[$inst getMaster] getName] $source_kind $source $passed \
    {*}[arrivals $launch_clock] {*}[arrivals $capture_clock] [common_pessimism $launch_clock $capture_clock] \
    $launch_leaf $capture_leaf $launch_gate $capture_gate $distance {*}$timing] "\t"]
}
close $pairs_file

set summary [open $::env(OUT)/summary.txt w]
puts $summary "corner $::env(CORNER)"
puts $summary "database $::env(DATABASE)"
puts $summary "hold_buffers [llength $holds]"
puts $summary "trees [llength $trees]"
puts $summary "ends $rows"
puts $summary "scan_inputs [llength $scan_inputs]"
puts $summary "hold_wns_ps [format %.2f [worst_slack -min]]"
puts $summary "setup_wns_ps [format %.2f [worst_slack -max]]"
close $summary
