# SRAM rows of l2_bank
#
# Sub-bank 0's four macros form a row along the north edge and sub-bank 1's along the south
# edge, with the logic band between them. The macro has all its pins on one 42 um side, so a
# row is two facing pairs, each a mirrored macro, an 8 um pin channel and a plain one. The
# south row is the north row mirrored in y (R180 and MX), so that in both rows the read data
# pins sit at the mouth of the channel, next to the logic band. No macro is turned by 90
# degrees. The rows end at the east edge, and the pin column on the west (spine) edge faces
# the logic band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend names [$inst getName] }
}
set macros [lmap name [lsort -dictionary $names] { $block findInst $name }]
if {[llength $macros] != 8} { utl::error FLW 910 "floorplan.tcl: found [llength $macros] SRAM macros, expected 8" }

set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# y on the M4 grid, so that the macro's M4 pins land on tracks: the origin is a multiple of
# 0.048 um in R0 and MY, and 0.024 um off one in the flipped row
set track_pitch [expr {round(0.048 * $dbu)}]
set channel [expr {round(8.0 * $dbu)}]

proc snap_up {value origin step} { expr {$origin + (($value - $origin + $step - 1) / $step) * $step} }
proc snap_down {value origin step} { expr {$origin + (($value - $origin) / $step) * $step} }

# x of the four macros in a row, west to east: MY, channel, R0, MY, channel, R0. The two
# pairs abut back to back, where neither has pins: a gap narrower than the M4 spacing
# between their obstructions would be a spacing fault.
set xs {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [snap_down [expr {[$core xMax] - 4 * $macro_width - 2 * $channel}] [$core xMin] $site_width]
foreach slot {0 1 2 3} {
  lappend xs $x
  set x [expr {$x + $macro_width + ($slot % 2 == 0 ? $channel : 0)}]
}

# the north row hangs from the core's top edge, the south row stands on its bottom edge
set north_y [snap_down [expr {[$core yMax] - $macro_height}] 0 $track_pitch]
set south_y [expr {[snap_up [expr {[$core yMin] - $track_pitch / 2}] 0 $track_pitch] + $track_pitch / 2}]

set rows [list \
  [list [lrange $macros 0 3] $north_y {MY R0 MY R0}] \
  [list [lrange $macros 4 7] $south_y {R180 MX R180 MX}]]

foreach row $rows {
  lassign $row insts y orients
  foreach inst $insts x $xs orient $orients {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 911 "floorplan.tcl: [$inst getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $orient"
  }
}

utl::info FLW 912 "floorplan.tcl: rows end at x = [format %.3f [expr {([lindex $xs end] + $macro_width) / double($dbu)}]] um, logic band from y = [format %.3f [expr {($south_y + $macro_height) / double($dbu)}]] to [format %.3f [expr {$north_y / double($dbu)}]] um"
