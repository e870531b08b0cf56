# Scan swap after the floorplan: every DFFHQN flop becomes its scan twin SDFH
#
# The twin keeps the name, size and threshold, and its D, CLK and QN nets. SE goes on the
# scan_en port's net, and SI stays open until the chains are stitched after the first
# placement. Like DFFHQN, SDFH has only QN, and it inverts SI as it inverts D.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  if {$twin eq "NULL"} { utl::error FLW 920 "scan_swap.tcl: no scan twin for [[$inst getMaster] getName] ($name)" }

  set nets {}
  foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { utl::error FLW 921 "scan_swap.tcl: $left flops are left without a scan twin" }
utl::info FLW 922 "scan_swap.tcl: $swapped flops swapped to SDFH"
