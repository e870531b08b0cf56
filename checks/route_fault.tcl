# A copy of a final database with the wire of one routed signal net taken away

read_db $::env(DATABASE)
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    lappend names [$net getName]
  }
}
set name [lindex [lsort $names] 0]
odb::dbWire_destroy [[$block findNet $name] getWire]
puts "wire taken off net $name"
write_db $::env(OUT)
