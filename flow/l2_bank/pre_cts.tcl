# Before the clock tree: take the SRAMs off the clock net
#
# The tree builder would give the SRAMs a tree of their own with far less delay than the
# registers' tree, which costs hold buffers on every SRAM input. They are hung on the
# register tree once it is built (cts.tcl).

set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 940 "pre_cts.tcl: [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5
