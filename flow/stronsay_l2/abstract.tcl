# Timing view of the routed stronsay_l2 at one corner, with its parasitics and abstract

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Both scan ports stay free, as in the partition's views, so that the shift paths keep their arcs.
set ::env(SCAN_PORTS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform has one RC deck, so the first corner's extraction serves the others.
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# The model would count the source latency into the arcs; the chip sets its own. Its setup and hold
# checks include the SDC's derates and leave out clock uncertainty; its delay arcs leave out the derates,
# which the chip's SDC applies to them as to any cell.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name stronsay_l2_$::env(CORNER) -cell_name stronsay_l2 $::env(LIB)

# abstract, blocked over the die on every layer in use; flow/stronsay_l2/abstract.py opens it at the
# pins and puts the M8 and M9 supply straps in
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  set straps [open $::env(STRAPS) w]
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        puts $straps [join [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  close $straps
}
