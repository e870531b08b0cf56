# Congestion map of a global route as a PNG: partitions in grey, each gcell edge over capacity from yellow
# (one track over) to red (ten or more), horizontal and vertical alike
#
# Takes the route's congestion report in REPORT and writes IMAGE, at PIXELS_PER_UM.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale $::env(PIXELS_PER_UM)
set width [expr {int(ceil([$die dx] / double($dbu) * $scale))}]
set height [expr {int(ceil([$die dy] / double($dbu) * $scale))}]

# one list of RGB triples per pixel row, north row first
set background [binary format c3 {16 16 16}]
set canvas [lrepeat $height [lrepeat $width $background]]

proc paint {x1 y1 x2 y2 colour} {
  upvar canvas canvas width width height height scale scale
  set column1 [expr {max(0, int($x1 * $scale))}]
  set column2 [expr {min($width - 1, max($column1, int(ceil($x2 * $scale)) - 1))}]
  set row1 [expr {max(0, $height - int(ceil($y2 * $scale)))}]
  set row2 [expr {min($height - 1, max($row1, $height - int($y1 * $scale) - 1))}]
  for {set row $row1} {$row <= $row2} {incr row} {
    set line [lindex $canvas $row]
    for {set column $column1} {$column <= $column2} {incr column} {
      lset line $column $colour
    }
    lset canvas $row $line
  }
}

# partitions
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  paint [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [binary format c3 {72 72 72}]
}

# overflowing gcell edges
set report [open $::env(REPORT)]
set over 0
while {[gets $report line] >= 0} {
  if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage over]} continue
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] && $over > 0} {
    set green [expr {max(0, 230 - 23 * min($over, 10))}]
    paint $x1 $y1 $x2 $y2 [binary format c3 [list -1 $green 0]]
    set over 0
  }
}
close $report

# PNG: eight-bit RGB, each row behind a zero filter byte
proc png_chunk {type data} {
  return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}
set pixels ""
foreach line $canvas {
  append pixels "\x00" [join $line ""]
}
set image [open $::env(IMAGE) wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
puts -nonewline $image [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $image [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $image [png_chunk IEND ""]
close $image
