# Bank columns beside the spine, port pins and bus layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# partition abstract
set bank_master [[ord::get_db] findMaster l2_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set row_grid 2.16
set bank_pitch [expr {ceil(($bank_height + $::env(BANK_CHANNEL)) / $row_grid) * $row_grid}]
set strip [expr {ceil($::env(PORT_STRIP_HEIGHT) / $row_grid) * $row_grid}]

# Both columns must turn the partition's pin edge to the spine. The orientation that does so follows from the
# edge on which the abstract has its signal pins, so we read it from them.
set pin_x 0.0
set pin_count 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
set pins_east [expr {$pin_x / $pin_count > $bank_width / 2}]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set east_edge [expr {[$box xMax] == [$bank_master getWidth]}]
  set west_edge [expr {[$box xMin] == 0}]
  if {($pins_east && !$east_edge) || (!$pins_east && !$west_edge)} {
    utl::error FLW 3 "l2_bank pin [$mterm getName] is not on the partition's spine edge"
  }
}
if {$pins_east} {
  set west_orient R0
  set east_orient MY
} else {
  set west_orient MY
  set east_orient R0
}

# bank placement
# Even banks form the west column and odd banks the east one, with bank 0 and 1 in the north row.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 4 "expected eight l2_bank instances, found [llength $banks]"
}
foreach name [lsort -dictionary $banks] {
  if {![regexp {u_bank(\d)$} $name -> index]} {
    utl::error FLW 5 "l2_bank instance $name has no bank number"
  }
  set row [expr {$index / 2}]
  set y [expr {$strip + (3 - $row) * $bank_pitch}]
  if {$index % 2 == 0} {
    set x 0.0
    set orient $west_orient
  } else {
    set x [expr {$die_width - $bank_width}]
    set orient $east_orient
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Bank %s %s at (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] bus_layers.tcl]
