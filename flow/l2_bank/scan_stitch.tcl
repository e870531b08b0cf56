# Scan chains, stitched by location after a first global placement
#
# SCAN_CHAIN_CLOCKS lists each clock port with its number of chains; chains are numbered
# on in that order, chain k running from scan_in[k] to scan_out[k]. A chain holds the flops
# of one clock only (gated branches count with their root). The flops of a clock are put in
# one serpentine order over bands of rows and cut into runs whose lengths differ by one at
# most. Since SDFH has only QN, every stage inverts.
#
# With SCAN_ORDER = gate the flops of a clock are put in groups by clock gate before the cut,
# so that chain neighbours share the gate's own branch of the tree and its hold derate.

set block [ord::get_db_block]

# first global placement; the pins are fixed already, so the flow skipped it
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# clock root of a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
  upvar #0 clock_roots clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 930 "scan_stitch.tcl: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drivers left without loads once a scan output leaves its tie net, with their inputs' drivers.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_net $input }
  }
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock gate above a clock net, through buffers and inverters; empty for none
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_gate [$input getNet]] }
  }
  return ""
}

# points {x y item} in bands of the given height, west to east and back
proc serpentine {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row_band [expr {$y / $band}]
    lappend keyed [list $row_band [expr {$row_band % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc flop_points {flops} {
  lmap inst $flops { list {*}[centre $inst] $inst }
}

# Gates in serpentine order by the centre of their flops, each gate's flops in serpentine order
# among themselves. A group is entered from its end nearer the flop before it.
proc order_by_gate {flops band core_height} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_gate [[$inst findITerm CLK] getNet]] $inst
  }

  set centres {}
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $gate]
  }
  set gate_band [expr {$core_height / int(ceil(sqrt([dict size $groups])))}]

  set ordered {}
  foreach gate [serpentine $centres $gate_band] {
    set members [serpentine [flop_points [dict get $groups $gate]] $band]
    if {[llength $ordered]} {
      set exit [centre [lindex $ordered end]]
      if {[distance $exit [centre [lindex $members end]]] < [distance $exit [centre [lindex $members 0]]]} {
        set members [lreverse $members]
      }
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# scan flops by clock
array unset ::clock_roots
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_height [[$block getCoreArea] dy]
set order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]
if {$order ni {location gate}} { utl::error FLW 935 "scan_stitch.tcl: SCAN_ORDER $order is neither location nor gate" }
set chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  if {![dict exists $by_clock $clock]} { utl::error FLW 931 "scan_stitch.tcl: no scan flop on $clock" }
  set flops [dict get $by_clock $clock]
  dict unset by_clock $clock

  # serpentine order: bands of four rows, west to east and back, by gate first if asked
  if {$order eq "gate"} {
    set ordered [order_by_gate $flops $band $core_height]
  } else {
    set ordered [serpentine [flop_points $flops] $band]
  }

  # balanced runs
  set total [llength $ordered]
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {$run * $total / $count}]
    set last [expr {($run + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Start each run at the end nearer its scan_in pin.
    set in_place [centre [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
    if {[distance $in_place [centre [lindex $members end]]] < [distance $in_place [centre [lindex $members 0]]]} {
      set members [lreverse $members]
    }

    # A chain never ends on a synchronizer's first stage: the last flop that may end it moves to the end.
    set tail [llength $members]
    while {[incr tail -1] >= 0 && [string match $::env(SCAN_KEEP_OFF_CHAIN_END) [[lindex $members $tail] getName]]} {}
    if {$tail < 0} { utl::error FLW 934 "scan_stitch.tcl: chain $chain holds only synchronizer first stages" }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} { remove_dead_net $old }

    utl::info FLW 932 "scan_stitch.tcl: chain $chain on $clock, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}

if {[dict size $by_clock]} { utl::error FLW 933 "scan_stitch.tcl: no chains given for [dict keys $by_clock]" }
