# Placement regions: port strips along the north and south edges, hub and register block in the middle of the spine
#
# Synthesis keeps the module in the name of every cell of the strips, the hub and the register block, so each
# region holds all of its logic. The global placer keeps every other cell out of a region, so the regions are
# released again before repair adds its buffers (release_regions.tcl). They are made after the scan swap,
# which replaces every flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# spine and strip edges from the placed banks
set west {}
set east {}
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2_bank"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend west [$box xMax]
  } else {
    lappend east [$box xMin]
  }
  lappend bottom [$box yMin]
  lappend top [$box yMax]
}
set spine_west [tcl::mathfunc::max {*}$west]
set spine_east [tcl::mathfunc::min {*}$east]
set south_strip_top [tcl::mathfunc::min {*}$bottom]
set north_strip_bottom [tcl::mathfunc::max {*}$top]

# Members are found by regular expressions on the flat names, whose brackets the netlist may escape.
proc members {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 10 "no instance matches $expression"
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc add_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %s: %d instances, %.0f um2 of cells in (%.2f %.2f) (%.2f %.2f), %.0f%% of its area" \
    $name [llength $insts] [expr {[cell_area $insts] / $dbu / $dbu}] \
    {*}[lmap value $box { expr {double($value) / $dbu} }] \
    [expr {100.0 * [cell_area $insts] / (double($x2 - $x1) * ($y2 - $y1))}]]
}

# Cells outside every region would have to find rows beside it, so the netlist must name nearly all of them.
set unnamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(gen_port\\?\[|u_hub\.|u_regs\.)} [$inst getName]]} {
    incr unnamed
  }
}
if {$unnamed > 1000} {
  utl::error FLW 12 "$unnamed cells carry no module in their names; synthesis must keep the strips, hub and register block"
}

# port strips
# Ports 0 to 7 sit on the north edge and 8 to 15 on the south edge.
add_region north_strip [list [$die xMin] $north_strip_bottom [$die xMax] [$die yMax]] \
  [members {^gen_port\\?\[[0-7]\\?\]\.}]
add_region south_strip [list [$die xMin] [$die yMin] [$die xMax] $south_strip_top] \
  [members {^gen_port\\?\[([89]|1[0-5])\\?\]\.}]

# hub
# The hub fills the middle of the spine at HUB_DENSITY, so that the wires to both strips and to the outer
# bank rows are alike.
set hub [members {^u_hub\.}]
set spine_width [expr {$spine_east - $spine_west}]
set hub_height [expr {min([cell_area $hub] / $::env(HUB_DENSITY) / $spine_width, $north_strip_bottom - $south_strip_top)}]
set middle [expr {($north_strip_bottom + $south_strip_top) / 2}]
set hub_top [expr {round($middle + $hub_height / 2)}]
add_region hub [list $spine_west [expr {round($middle - $hub_height / 2)}] $spine_east $hub_top] $hub

# register block
# The register block sits just north of the hub, towards its AHB pins. Its error and counter logic gathers
# from all sixteen strips, and spread along the hub it would make long paths of its own.
set registers [members {^u_regs\.}]
set registers_height [expr {[cell_area $registers] / $::env(HUB_DENSITY) / $spine_width}]
add_region registers [list $spine_west $hub_top $spine_east [expr {round($hub_top + $registers_height)}]] $registers
