# Netlist of a saved database, and its parasitics where SPEF names a file

if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)

if {[info exists ::env(SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(PARASITICS) eq "extract"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
  } else {
    estimate_parasitics -$::env(PARASITICS) -spef_file $::env(SPEF)
  }
}

# taps, fill and decap carry no logic and have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
