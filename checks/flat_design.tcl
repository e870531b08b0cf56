# Flat design: the top's netlist with the partition's netlist in every copy, and their parasitics

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
  if {![file readable $netlist]} { utl::error CHK 1 "no netlist $netlist" }
  read_verilog $netlist
}
link_design -hier $::env(TOP)

unset -nocomplain ::env(SCAN_PORTS_FREE)
# Behind a clock tree the SDC counts the port delays from the tree's arrival, as sign-off does; without this
# the ports' paths read about 400 ps of false hold misses on propagated clocks.
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {![llength $copies]} { utl::error CHK 2 "no instance of $::env(PARTITION) in $::env(TOP)" }
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}
