# Steps that the ECO and the hold touch-up on the routed stronsay_l2 share: extraction, the slack log, and the
# incremental edit that lays the wires of changed nets again. The caller sets ::spef and ::reports.

# Resistance of each cut layer, in ohms: the figures of the platform's RC settings for estimates (setRC.tcl,
# given there in kilohms). The extraction takes a cut's resistance from the technology, which has none, so without
# them every via counted as a short: nets of 170 um through via stacks read under the slew limit here and 354 ps at
# sign-off, which sets the same figures (top-signoff-7).
set ::cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract {} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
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

# Lays the wires again of the nets whose pins changed, moved or sit on a resized cell since BEFORE, after the
# edits that the caller made between global_route -start_incremental and this call.
proc reroute_changed {before label} {
  set block [ord::get_db_block]
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/5_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 951 "$label: $touched nets routed again"
  extract
  report_slack $label
}

proc start_edit {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set before [net_pins [ord::get_db_block]]
  remove_fillers
  global_route -start_incremental
  return $before
}
