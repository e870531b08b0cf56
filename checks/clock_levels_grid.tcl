# The tree builder on a placed top with its own or another power grid, the placement held; nothing is written

define_corners slow fast
foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# another grid in place of the database's own
if {[info exists ::env(GRID)]} {
  pdngen -ripup
  source $::env(GRID)
  pdngen
}
set straps 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} { incr straps }
    }
  }
}
puts "grid [expr {[info exists ::env(GRID)] ? $::env(GRID) : {of the database}}]: $straps M8 shapes"

# the clock tree stage's own steps up to its timing repair
set_wire_rc -clock -layer M5
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set lates {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend lates [get_property $pin arrival_max_rise]
}
set lates [lsort -real $lates]
puts [format "core_clk: %d registers, late arrival at SS %.1f to %.1f ps, mean %.1f ps" [llength $lates] \
  [lindex $lates 0] [lindex $lates end] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
foreach copy [get_cells -filter "ref_name == l2_bank" *] {
  puts [format "%s/core_clk: late arrival at SS %.1f ps" [get_full_name $copy] \
    [get_property [get_pins [get_full_name $copy]/core_clk] arrival_max_rise]]
}
