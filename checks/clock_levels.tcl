# Clock tree of the top by level, and the clock arrival at every sink, at one corner

if {[info exists ::env(DATABASE)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  unset -nocomplain ::env(SCAN_PORTS_FREE)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  source [file join [file dirname [info script]] flat_design.tcl]
}
set_propagated_clock [all_clocks]

proc arrival_pair {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { utl::error CHK 51 "clock_levels.tcl: no clock arrival at [get_full_name $pin]" }
  list [format %.2f $early] [format %.2f $late]
}

# every register clock pin with its clock and arrival; a partition's own pin counts as one sink in the database
set sinks [open $::env(OUT)/sinks.tsv w]
puts $sinks [join {clock pin part kind early_ps late_ps} "\t"]
set count 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_property $clock name]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set part top
    regexp {^(u_bank[0-9]+)/} $pin_name -> part
    set cell [get_property $pin instance]
    set reference [get_property $cell ref_name]
    if {$reference eq $::env(PARTITION)} {
      set kind partition
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set kind macro
    } else {
      set kind flop
    }
    puts $sinks [join [list $name $pin_name $part $kind {*}[arrival_pair $pin]] "\t"]
    incr count
  }
}
close $sinks
if {!$count} { utl::error CHK 52 "clock_levels.tcl: no register clock pin found" }

set summary [open $::env(OUT)/summary.txt w]
puts $summary "corner $::env(CORNER)"
puts $summary "source [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : $::env(TOP_NETLIST)}]"
puts $summary "sinks $count"

# The tree's cells need the database: each with its level, parent, place, loads and arrival.
if {[info exists ::env(DATABASE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [open $::env(OUT)/tree.tsv w]
  puts $tree [join {clock cell master kind level parent x_um y_um buffers gates flops partitions other \
    early_ps late_ps} "\t"]
  set cells 0
  foreach clock {core_clk fabric_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { utl::error CHK 53 "clock_levels.tcl: no port $clock" }
    set queue [list [list [$bterm getNet] 0 $clock]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net level parent
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set kind gate
          set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set kind [expr {[string match INV* $master] ? "inverter" : "buffer"}]
          set output [$inst findITerm Y]
        } else {
          continue
        }
        set out_net [$output getNet]
        if {$out_net eq "NULL"} continue
        set loads [dict create buffers 0 gates 0 flops 0 partitions 0 other 0]
        foreach load [$out_net getITerms] {
          if {$load eq $output} continue
          set load_master [[[$load getInst] getMaster] getName]
          if {[string match ICG* $load_master]} {
            dict incr loads gates
          } elseif {[regexp {^(BUF|INV)} $load_master]} {
            dict incr loads buffers
          } elseif {[string match SDF* $load_master] || [string match DFF* $load_master]} {
            dict incr loads flops
          } elseif {$load_master eq $::env(PARTITION)} {
            dict incr loads partitions
          } else {
            dict incr loads other
          }
        }
        set box [$inst getBBox]
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        puts $tree [join [list $clock [$inst getName] $master $kind [expr {$level + 1}] $parent \
          [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
          [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
          {*}[dict values $loads] {*}[arrival_pair $pin]] "\t"]
        incr cells
        lappend queue [list $out_net [expr {$level + 1}] [$inst getName]]
      }
    }
  }
  close $tree
  puts $summary "tree_cells $cells"

  # what drives each partition's clock pin, and where the pin is
  set pins [open $::env(OUT)/partition_pins.tsv w]
  puts $pins [join {pin driver x_um y_um early_ps late_ps} "\t"]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    set iterm [$inst findITerm core_clk]
    set driver -
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    lassign [$iterm getAvgXY] found x y
    puts $pins [join [list [$inst getName]/core_clk $driver [format %.2f [expr {$x / double($dbu)}]] \
      [format %.2f [expr {$y / double($dbu)}]] {*}[arrival_pair [get_pins [$inst getName]/core_clk]]] "\t"]
  }
  close $pins
}
close $summary
