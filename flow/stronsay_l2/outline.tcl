# Die outline from the partition abstract, the spine width and the port strips

set bank_master [[ord::get_db] findMaster l2_bank]
if {$bank_master eq "NULL"} {
  utl::error FLW 1 "no l2_bank abstract is loaded; ADDITIONAL_LEFS must name it"
}
set dbu [[ord::get_db] getDbuPerMicron]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Every bank row and the port strips start on a multiple of 2.16 um, the least common multiple of the cell row
# (0.27 um) and the M4 track pitch (0.048 um), so that the partitions' M4 pins land on the top's tracks in both
# orientations and the rows between them stay whole.
set row_grid 2.16
set bank_pitch [expr {ceil(($bank_height + $::env(BANK_CHANNEL)) / $row_grid) * $row_grid}]
set channel [expr {$bank_pitch - $bank_height}]
if {$channel > 8.0} {
  utl::error FLW 2 [format "channel between bank rows would be %.2f um, over the 8 um limit" $channel]
}
set strip [expr {ceil($::env(PORT_STRIP_HEIGHT) / $row_grid) * $row_grid}]

# The spine width is rounded to 0.432 um, a multiple of the site and of the M3 and M5 pitches.
set spine [expr {ceil($::env(SPINE_WIDTH) / 0.432) * 0.432}]
set die_width [expr {2 * $bank_width + $spine}]
set die_height [expr {2 * $strip + 4 * $bank_pitch - $channel}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Outline: die %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um, channel %.3f um, strips %.3f um" \
  $die_width $die_height $bank_width $bank_height $spine $channel $strip]
