# Core port bundles along the north and south edges, register port and clocks at mid-north, scan at mid-south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The pins sit on M5 tracks. The port-to-hub buses leave the strips on M7, so M5 at the edge carries only the
# short wires from the pins to the port registers.
set pin_layer M5
set grid [lindex [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] 0]
set track_offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]

proc port_bits {port} {
  set bits {}
  foreach {bus width} {req_valid 1 req_ready 1 req_core 4 req_op 4 req_be 8 req_addr 32 req_wdata 64
                       rsp_ready 1 rsp_valid 1 rsp_err 1 rsp_bank 3 rsp_op 4 rsp_data 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$bus\[[expr {$port * $width + $bit}]\]"
    }
  }
  return $bits
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# One pin per place, west to east from the given track, on the north or south edge.
proc place_row {names first_track tracks_per_pin edge} {
  upvar pin_layer layer track_offset offset track_pitch pitch die_height height
  set y [expr {$edge eq "north" ? $height : 0.0}]
  set track $first_track
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 6 "port $name is not in the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $y] \
      -force_to_die_boundary
    incr track $tracks_per_pin
  }
}

# middle groups
# The clocks sit at the middle of the north edge, with the register port's inputs to the west and its
# outputs to the east.
set ahb_inputs [ports_like {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [ports_like {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set north_middle [concat $ahb_inputs {core_rst_n core_clk fabric_clk fabric_rst_n} $ahb_outputs]
set south_middle [concat {scan_en test_mode} [ports_like {scan_in*}] [ports_like {scan_out*}]]

# Eight bundles to an edge, four on each side of the middle group. A bundle takes one port's 188 pins, spread
# over as many tracks as its slot allows, up to three per pin.
set bundle_pins [llength [port_bits 0]]
set clock [lsearch -exact $north_middle core_clk]
set middle_pins [expr {max(2 * max($clock, [llength $north_middle] - $clock), [llength $south_middle])}]
set total_tracks [expr {int(($die_width - $track_offset) / $track_pitch)}]
set tracks_per_pin [expr {min(3, $total_tracks / (8 * $bundle_pins + $middle_pins + 80))}]
if {$tracks_per_pin < 2} {
  utl::error FLW 7 "the edge has too few M5 tracks for the core port bundles"
}
set middle_tracks [expr {$middle_pins * $tracks_per_pin}]
set slot_tracks [expr {($total_tracks - $middle_tracks) / 8}]
set bundle_tracks [expr {$bundle_pins * $tracks_per_pin}]
set middle_first [expr {($total_tracks - $middle_tracks) / 2}]

foreach edge {north south} first_port {0 8} middle [list $north_middle $south_middle] {
  for {set slot 0} {$slot < 8} {incr slot} {
    set first [expr {$slot * $slot_tracks + ($slot_tracks - $bundle_tracks) / 2}]
    if {$slot >= 4} {
      incr first $middle_tracks
    }
    place_row [port_bits [expr {$first_port + $slot}]] $first $tracks_per_pin $edge
  }
  set first [expr {$middle_first + ($middle_tracks - [llength $middle] * $tracks_per_pin) / 2}]
  set clock [lsearch -exact $middle core_clk]
  if {$clock >= 0} {
    set first [expr {$total_tracks / 2 - $clock * $tracks_per_pin}]
  }
  if {$first < $middle_first || $first + [llength $middle] * $tracks_per_pin > $middle_first + $middle_tracks} {
    utl::error FLW 9 "the $edge middle group does not fit between the port bundles"
  }
  place_row $middle $first $tracks_per_pin $edge
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 8 "$unplaced ports have no pin"
}
