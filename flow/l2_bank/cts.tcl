# After the clock tree: SRAM clocks, constraints with the tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints again, now that port budgets can count from the tree's mean arrival
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets of the tree under a net: nets that clock flops, reached through clock buffers
# only, so that a branch behind a clock gate never counts.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr sinks
    } elseif {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend leaves {*}[clock_leaves $out] }
    }
  }
  if {$sinks} { lappend leaves $net }
  return $leaves
}

# nets from a tree net up to the clock port
proc clock_trunk {net} {
  set trunk [list $net]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend trunk $net
  }
  return $trunk
}

# rising-edge arrival at a pin, midway between early and late, in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 943 "cts.tcl: no rising arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# SRAMs on the register tree
# The SRAM's clock pin sits at the far end of its pin channel, about 42 um from the mouth,
# where the rows begin, so the buffer at the mouth drives a long wire. Each SRAM's buffer is
# fed from the net, on the way from the nearest leaf buffer up to the clock port, that brings
# the pin nearest to SRAM_CLOCK_LEAD before the registers' mean arrival at the slow corner.
# The lead is useful skew for the read path into the result register; it costs the issue
# path into the SRAM as much, and it eases hold at the SRAM's inputs.
set scene [[lindex [sta::scenes] 0] name]
set clock [lindex [all_clocks] 0]
set target [expr {[mean_clock_arrival [get_name $clock] $scene] - $::env(SRAM_CLOCK_LEAD)}]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$sram getBBox]
  set mouth [expr {$y > $middle ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]

  set best {}
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [$driver getLocation] dx dy
      set gap [expr {abs($dx - $x) + abs($dy - $mouth)}]
      if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $driver] }
    }
  }
  if {$best eq {}} { utl::error FLW 942 "cts.tcl: no leaf buffer on $net_name for $name" }
  set trunk [clock_trunk [[[lindex $best 1] findITerm A] getNet]]

  $pin connect [lindex $trunk 0]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list "$name/clk"] \
    -location [list [expr {$x / double($dbu)}] [expr {$mouth / double($dbu)}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set sta_pin [get_pins -of_objects [get_cells [get_full_name $sram]] -filter "lib_pin_name == clk"]

  set chosen {}
  foreach feed $trunk {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set arrival [rise_arrival $sta_pin $scene]
    set miss [expr {abs($arrival - $target)}]
    if {$chosen eq {} || $miss < [lindex $chosen 0]} { set chosen [list $miss $feed $arrival] }
  }
  lassign $chosen miss feed arrival
  $input disconnect
  $input connect $feed
  utl::info FLW 941 "cts.tcl: $name clocked from [$feed getName] through [get_full_name $buffer], [format %.1f $arrival] ps against [format %.1f $target]"
}

# timing repair with the tree; the SRAMs count in no mean, so the port budgets stand
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
