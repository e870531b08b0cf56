# ECO on the routed stronsay_l2: the last setup and hold misses, repaired on extracted wires at the
# slow and the fast corner, and routed again where the netlist changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# constraints with the tree; the scan ports stay free, as in the flow
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_eco.spef
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] eco_steps.tcl]

close [open $reports/eco_slack.rpt w]
extract
report_slack before
set block [ord::get_db_block]

# Design rules first. test_mode is held by case analysis in the functional SDC, so no step buffered its net, which
# runs from the south edge to all eight partitions: the first sign-off read 2.9 ns of slew at their pins. It gets
# a chain of repeaters up the middle of the spine, one at each bank row, which drives that row's two partitions
# and the next repeater. Input ports that reach logic with no buffer among their loads get one of their own, as
# sign-off asks (11 ports in the first sign-off).
set before [start_edit]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
# every load of the net goes with the bank row nearest to it
set rows [dict create]
set test_iterms [[[$block findBTerm test_mode] getNet] getITerms]
foreach iterm $test_iterms {
  if {[[[$iterm getInst] getMaster] getName] eq "l2_bank"} {
    lassign [$iterm getAvgXY] found x y
    dict set rows [expr {round($y / double($dbu))}] {}
  }
}
foreach iterm $test_iterms {
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y / double($dbu)}]
  set nearest [lindex [lsort -real -index 1 [lmap row [dict keys $rows] { list $row [expr {abs($row - $y)}] }]] 0 0]
  dict lappend rows $nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# A repeater midway between rows as well: one hop of a bank pitch (132 um) gave 0.375 ns at the north row.
set row_ys [lsort -integer [dict keys $rows]]
foreach lower [lrange $row_ys 0 end-1] upper [lrange $row_ys 1 end] {
  dict set rows [expr {($lower + $upper) / 2}] {}
}
set next {}
set repeaters 0
foreach y [lsort -integer -decreasing [dict keys $rows]] {
  set loads [get_pins [concat [dict get $rows $y] $next]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -load_pins_on_diff_nets \
    -location [list $middle $y] -buffer_name test_mode_rep -net_name test_mode_rep]
  set next [get_full_name [get_pins [get_full_name $buffer]/A]]
  incr repeaters
}
# The port drives the last repeater through a repeater of its own beside the pin: over the 86 um from the south
# edge to the first bank row, the port's driver alone gave 0.37 ns of slew.
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + 2.0}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $next] -location [list $port_x $port_y] \
  -buffer_name test_mode_port -net_name test_mode_port
incr repeaters
utl::info FLW 953 "eco.tcl: test_mode, $repeaters repeaters"

# An input port whose net reaches any cell other than a buffer gets a buffer that takes over every load. A hold
# buffer or a rebuffer among the loads does not shield a gate beside it (four ports in top-route-14).
proc unshielded_ports {block} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|fabric_clk|test_mode)$} $name]} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}
proc buffer_ports {ports} {
  foreach port $ports {
    regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _ stem
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name port_${stem} -net_name port_${stem}
  }
}
set ports [unshielded_ports $block]
buffer_ports $ports
utl::info FLW 952 "eco.tcl: [llength $ports] input ports buffered"
reroute_changed $before rules

# Rounds of repair, each on the last round's extracted wires, until nothing misses or eco_rounds have run. Each
# round repairs only the side that misses. Hold repair pads every end that meets by less than its margin, at
# both corners, so the ECO pads only the ends that miss the margin: the first routed top met hold by 4.5 ps at SS
# and missed by 4.0 ps at 36 ends at FF, and repair with a margin of 5 ps, or of 2 ps, added about 8,500 hold
# buffers for them. The margins cover the difference between this timer and sign-off's: with no setup margin and
# 2 ps for hold, sign-off found one end 0.4 ps short of setup at SS and two 1.9 ps short of hold at FF.
# With both corners loaded this timer also read the input ports' paths 5.4 ps better at SS than a session of
# the slow corner alone, as sign-off times them (+2.7 against -2.7 ps), so setup took 10 ps. In top-route-9 that
# gap was 9.0 ps (+10.2 against +1.2 ps), and sign-off read top-route-8 2.8 ps worse than its stage report, so setup
# takes 16 ps.
set eco_rounds 3
set eco_setup_margin 16
set eco_hold_margin 5
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set sides {}
  if {[worst_slack -max] < $eco_setup_margin} { lappend sides -setup }
  if {[worst_slack -min] < $eco_hold_margin} { lappend sides -hold }
  if {![llength $sides]} break
  set before [start_edit]
  repair_timing {*}$sides -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -hold_missed_only
  reroute_changed $before "round$round"
}

# Hold repair may leave a gate on a port's net beside the buffer that it puts in front of other loads.
set ports [unshielded_ports $block]
utl::info FLW 956 "eco.tcl: [llength $ports] input ports buffered after the repair rounds"
if {[llength $ports]} {
  set before [start_edit]
  buffer_ports $ports
  reroute_changed $before ports
}

# Slew on the last round's extracted wires. No stage before this one repairs design rules on routed wires
# (SKIP_INCREMENTAL_REPAIR), and the flow's own design repair there buffered 8,823 nets in a trial, most of them
# for no limit. The whole sign-off of top-route-12 found 10 pins over the library's limit of 320 ps at SS, up to
# 432 ps, on eight nets: an INVxp33 that drives 52 um to a clock gate's enable, 160 to 170 um wires from rebuffer
# cells of the placement's repair to single loads, and the inverted test_mode. Each net over the limit at either
# corner gets one repeater midway between its driver and the centre of its loads, which halves the wire that each
# side drives. Nets of the clock tree are left to the tree.
set slew_rounds 2
for {set round 1} {$round <= $slew_rounds} {incr round} {
  # test_mode is held at 0 by case analysis, which leaves its nets without a slew here; sign-off reads them
  # (the inverted test_mode, from an INVx1 to seven gates, 336 ps at SS)
  unset_case_analysis [get_ports test_mode]
  report_check_types -max_slew -violators > $reports/eco_slew_round$round.rpt
  set_case_analysis 0 [get_ports test_mode]
  set nets [dict create]
  set file [open $reports/eco_slew_round$round.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[llength $net]} { dict set nets [get_full_name $net] 1 }
  }
  close $file
  if {![dict size $nets]} break
  set before [start_edit]
  set repeaters 0
  dict for {name _} $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} continue
    set driver_xy {}
    set loads {}
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver_xy [list $x $y]
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr load_x $x
        incr load_y $y
      }
    }
    if {![llength $driver_xy] || ![llength $loads]} continue
    set x [expr {([lindex $driver_xy 0] + $load_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {([lindex $driver_xy 1] + $load_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name slew_rep -net_name slew_rep
    incr repeaters
  }
  utl::info FLW 954 "eco.tcl: slew round $round, [dict size $nets] nets over the limit, $repeaters repeaters"
  reroute_changed $before "slew$round"
}

write_db $::env(RESULTS_DIR)/5_eco.odb
