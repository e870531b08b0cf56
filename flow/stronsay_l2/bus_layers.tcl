# Track plan of the spine: the long buses on the upper layers

# The partitions block M1 to M5, so over the bank columns only M6 and M7 are free. The buses between the port
# strips and the hub or the register block run 200 to 500 um. On a 36 um spine they would have had to pass over
# the columns on M6 and M7. The spine is 110 um wide, and between the strips and the hub its M3 and M5 are
# nearly empty: with the buses held to M6 and M7 the detailed router found more nets than tracks on M7 all
# along the spine (101,804 shorts on M7 after its first pass) while global routing, which counted the spine's
# M7 at 39%, passed. The buses now keep to M4 to M7 (BUS_LAYERS). Let onto M3 as well, they took the hub's
# vertical tracks, and the routed top came out at -48 ps with 30,600 hold buffers; kept off it, at +2.6 ps
# with 16,100. The raw core reset, which runs as far to the strips' gates that force req_ready
# and rsp_valid low, is held the same way. The buffers that repair puts on these nets later take the layers
# over.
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
set layer_range $::env(BUS_LAYERS)
source $::env(NET_LAYERS_TCL)
puts "Bus layers: [llength $layer_nets] nets on $layer_range"
