# Track plan of the spine: the long buses on the upper layers

# The partitions block M1 to M5, so over the bank columns only M6 and M7 are free. The buses between the port
# strips and the hub or the register block run 200 to 500 um and keep to M6 and M7, so that they pass over the
# columns and leave the spine's M3 and M5 to the hub and to its buses to the banks. The raw core reset, which
# runs as far to the strips' gates that force req_ready and rsp_valid low, keeps to them too. The buffers that
# repair puts on these nets later take the layers over.
set block [ord::get_db_block]
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set strip 0
  set hub 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^gen_port\\?\[} $name]} {
      set strip 1
    } elseif {[regexp {^(u_hub|u_regs)\.} $name]} {
      set hub 1
    }
  }
  if {$strip && $hub} {
    lappend upper [$net getName]
  }
}
set reset [[$block findBTerm core_rst_n] getNet]
if {$reset ne "NULL"} {
  lappend upper [$reset getName]
}

# The router's own command keeps nets to a range of layers. The tool layer gives it in NET_LAYERS_TCL, which
# takes the nets in layer_nets and the range in layer_range.
if {![info exists ::env(NET_LAYERS_TCL)]} {
  utl::error FLW 11 "NET_LAYERS_TCL names no script that keeps nets to layers"
}
set layer_nets $upper
set layer_range M6-M7
source $::env(NET_LAYERS_TCL)
puts "Bus layers: [llength $layer_nets] nets on $layer_range"
