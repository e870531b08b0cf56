# ECO on the routed stronsay_l2: the last setup and hold misses, repaired on extracted wires at the
# slow and the fast corner, and routed again where the netlist changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# constraints with the tree; the scan ports stay free, as in the flow
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_eco.spef
set reports $::env(REPORTS_DIR)

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}

proc report_slack {stage} {
  set file [open $::reports/eco_slack.rpt a]
  foreach corner {slow fast} {
    puts $file [format "%-7s %-5s setup %7.1f ps (TNS %8.1f)  hold %7.1f ps (TNS %8.1f)" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $file
}

# each signal net's pins, with their cells and places
proc net_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

close [open $reports/eco_slack.rpt w]
extract
report_slack before

# Rounds of repair, each on the last round's extracted wires, until nothing misses or eco_rounds have run. Each
# round repairs only the side that misses. Hold repair pads every end that meets by less than its margin, at
# both corners, so the ECO takes a margin of its own and pads only the ends that miss it: the first routed top
# met hold by 4.5 ps at SS and missed by 4.0 ps at 36 ends at FF, and repair with a margin of 5 ps, or of 2 ps,
# added about 8,500 hold buffers for them.
set eco_rounds 3
set eco_hold_margin 2
set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set sides {}
  if {[worst_slack -max] < 0} { lappend sides -setup }
  if {[worst_slack -min] < 0} { lappend sides -hold }
  if {![llength $sides]} break
  set before [net_pins $block]

  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  remove_fillers
  global_route -start_incremental
  repair_timing {*}$sides -setup_margin 0 -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement

  # Nets whose pins changed, moved or sit on a resized cell lose their wires, and the router
  # lays them again.
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 951 "eco.tcl: round $round, [join $sides { and }], $touched nets routed again"

  extract
  report_slack "round$round"
}

write_db $::env(RESULTS_DIR)/5_eco.odb
