# Flat design: the top's netlist with the partition's netlist in every copy, and their parasitics

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
  if {![file readable $netlist]} { utl::error CHK 1 "no netlist $netlist" }
  read_verilog $netlist
}
link_design -hier $::env(TOP)

read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {![llength $copies]} { utl::error CHK 2 "no instance of $::env(PARTITION) in $::env(TOP)" }
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

unset -nocomplain ::env(SCAN_PORTS_FREE)
# Behind a clock tree the SDC counts the port delays from the tree's arrival, as sign-off does; without this
# the ports' paths read about 400 ps of false hold misses on propagated clocks. The parasitics are read first
# because the SDC picks its reference register from the clock arrivals. Read after it, they moved the
# reference, and the partition alone read its worst hold at FF as -0.2 ps instead of its own +4.6 ps.
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The SRAM sits inside the partition only, so the top's SDC has no derate for it. Its typical-only view carries
# 10% on top of the cells' 5% in both of the partition's modes. Without it flat timing missed the partition's
# worst path, an SRAM read at +16.8 ps, and read +29.5 ps inside u_bank0 at SS.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x64]
