# Abstract and SS timing view of the placed l2_bank, one corner in this session

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model would count the source latency into the arcs; the top sets its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l2_bank_SS -cell_name l2_bank $::env(LIB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
