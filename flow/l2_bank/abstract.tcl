# Timing view of the routed l2_bank at one corner, and its abstract
#
# Each corner gets a session of its own: with several corners loaded, every view would take
# the slow corner's clock-to-output.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Both scan ports stay free, so that the view keeps the shift arcs for the top's shift mode.
set ::env(SCAN_PORTS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# The model would count the source latency into the arcs; the top sets its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l2_bank_$::env(CORNER) -cell_name l2_bank $::env(LIB)

# Every layer up to M5 is blocked over the die; flow/l2_bank/abstract.py then opens it at the
# signal pins and the supply straps.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
