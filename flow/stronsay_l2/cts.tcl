# After the clock tree: constraints against the tree's mean arrival, timing repair, legal placement

set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
