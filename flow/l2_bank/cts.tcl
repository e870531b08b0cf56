# After the clock tree: SRAM clocks, constraints with the tree, timing repair

set block [ord::get_db_block]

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

# SRAMs on the register tree: each clock pin gets a buffer of its own on the net that feeds
# the nearest leaf buffer of its branch, so that it sits at the depth of the flops. The buffer
# stands at the mouth of the SRAM's pin channel, where the rows begin.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [$driver getLocation] dx dy
      set gap [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $driver] }
    }
  }
  if {$best eq {}} { utl::error FLW 942 "cts.tcl: no leaf buffer on $net_name for $name" }
  set feed [[[lindex $best 1] findITerm A] getNet]
  $pin connect $feed

  set box [$sram getBBox]
  set mouth [expr {$y > $middle ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list "$name/clk"] \
    -location [list [expr {$x / double($dbu)}] [expr {$mouth / double($dbu)}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  utl::info FLW 941 "cts.tcl: $name clocked from [$feed getName] through [get_full_name $buffer]"
}

# constraints again, now that port budgets can count from the tree's mean arrival
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
