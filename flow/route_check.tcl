# Router violations after the last re-route and open nets on a level's final database

# markers that the router left at its last run
set violations 0
set file [open $::env(ROUTER_DRC)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {$line ne "" && ![string match "srcs:*" $line] && ![string match "bbox = *" $line]} {
    error "cannot read the router's markers in $::env(ROUTER_DRC): $line"
  }
}
close $file

read_db $::env(DATABASE)
set block [ord::get_db_block]

# A signal net with two or more pins needs a wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set routed [design_is_routed -verbose]

set file [open $::env(REPORT) w]
puts $file "router_violations $violations"
puts $file "unrouted_nets     [llength $unrouted]"
puts $file "design_routed     [expr {$routed ? 1 : 0}]"
foreach name [lrange [lsort $unrouted] 0 49] {
  puts $file "unrouted $name"
}
close $file
