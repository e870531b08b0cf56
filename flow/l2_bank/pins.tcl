# Partition pins: one column on the spine edge (west in R0), M4
#
# A mirrored copy (MY) moves the column to its east edge and keeps every y, so this one
# order along y serves both columns of banks. Each pin sits on an M4 track of the partition,
# and the top places the partitions on a 2.16 um grid in y (M4 pitch and row height), which
# puts the pins on its own M4 tracks in both orientations. The column, about 40 um long,
# faces the logic band between the SRAM rows.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layer [$tech findLayer M4]

# four M4 tracks between pins, and an empty slot between interfaces
set grid [$block findTrackGrid $pin_layer]
set track_y0 [lindex [$grid getGridY] 0]
set track_pitch [expr {[lindex [$grid getGridY] 1] - $track_y0}]
set pin_pitch [expr {4 * $track_pitch}]
set pin_length [expr {4 * $track_pitch}]

# north to south; the clock and the reset lie at the middle of the edge
set groups {
  {scan_out}
  {drop_core}
  {rsp_next_valid rsp_next_port}
  {rsp_valid rsp_err rsp_op rsp_port}
  {rsp_data}
  {core_clk core_rst_n}
  {req_valid req_reject req_port req_op req_word req_be}
  {req_wdata}
  {rsp_credit req_credit}
  {scan_en test_mode scan_in}
}

# bits of a bus from the highest down
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend bits [list -1 $term]
    } elseif {[string first "$name\[" $term] == 0} {
      lappend bits [list [string range $term [string length $name]+1 end-1] $term]
    }
  }
  lmap entry [lsort -integer -decreasing -index 0 $bits] { lindex $entry 1 }
}

# slots along the edge: a pin name or an empty gap
set slots {}
foreach group $groups {
  if {[llength $slots]} { lappend slots {} }
  foreach name $group {
    set bits [bus_bits $block $name]
    if {![llength $bits]} { utl::error FLW 901 "pins.tcl: no port $name" }
    lappend slots {*}$bits
  }
}

# every signal port must have a slot
set placed [lsearch -all -inline -not $slots {}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { utl::error FLW 902 "pins.tcl: port [$bterm getName] has no slot" }
}

# centre the column on the edge, with the first pin on a track
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set span [expr {([llength $slots] - 1) * $pin_pitch}]
set top_y [expr {$track_y0 + round(($centre + $span / 2.0 - $track_y0) / double($track_pitch)) * $track_pitch}]
set edge_x [expr {[$die xMin] / double($dbu)}]

set slot 0
foreach name $slots {
  set y [expr {($top_y - $slot * $pin_pitch) / double($dbu)}]
  incr slot
  if {$name eq {}} continue
  place_pin -pin_name $name -layer M4 -location [list $edge_x $y] \
    -pin_size [list [expr {$pin_length / double($dbu)}] [expr {[$pin_layer getWidth] / double($dbu)}]] \
    -force_to_die_boundary
}

set clock_y [expr {($top_y - [lsearch -exact $slots core_clk] * $pin_pitch) / double($dbu)}]
utl::info FLW 903 "pins.tcl: [llength $placed] pins on M4 at the west edge over [format %.3f [expr {$span / double($dbu)}]] um, core_clk at y = [format %.3f $clock_y]"
