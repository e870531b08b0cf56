# Flat timing of sample ports of stronsay_l2 at one corner, as the figures of its timing view

source [file join [file dirname [info script]] flat_design.tcl]
set_propagated_clock [all_clocks]

# The timing view leaves clock uncertainty to the chip's constraints, so it is taken out here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set list [open $::env(PORTS)]
set names [split [string trim [read $list]] "\n"]
close $list

# $end's launch: the clock of a register, or the port where the path starts
proc launch {end} {
  set start [get_property $end startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    return port
  }
  return [get_name [get_property $end startpoint_clock]]
}

set figures [open $::env(FIGURES) w]
puts $figures [join {port kind edge clock figure_ps startpoint endpoint} "\t"]
foreach name $names {
  set port [get_ports -quiet $name]
  if {![llength $port]} { utl::error CHK 3 "no port $name" }
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      # setup and hold as the model writes them: data delay from the port against the capture clock's
      # latency and the register's own check
      foreach delay {max min} kind {setup hold} {
        set end [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if {$end eq ""} {
          puts $figures [join [list $name $kind $edge - - - -] "\t"]
          continue
        }
        set clock [get_property $end endpoint_clock]
        set data [expr {[get_property $end arrival] - [get_property [lindex [get_property $end points] 0] arrival]}]
        if {$kind eq "setup"} {
          set figure [expr {$data - ([get_property $end required] - [get_property $clock period])}]
        } else {
          set figure [expr {[get_property $end required] - $data}]
        }
        puts $figures [join [list $name $kind $edge [get_name $clock] [format %.2f $figure] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
      }
    } else {
      # clock to output: the arrival at the port from the launching edge at time 0. Where the worst path
      # comes from an input port (a reset's gate), it is kept as that arc, and the registers' path is found
      # apart.
      foreach delay {max min} kind {late early} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if {$end ne "" && [launch $end] eq "port"} {
          set through [expr {[get_property $end arrival] - [get_property [lindex [get_property $end points] 0] arrival]}]
          puts $figures [join [list $name through_$kind $edge [get_full_name [get_property $end startpoint]] \
            [format %.2f $through] [get_full_name [get_property $end startpoint]] $name] "\t"]
          if {![info exists registers]} { set registers [all_registers -clock_pins] }
          set end [lindex [find_timing_paths -from $registers -${edge}_to $port -path_delay $delay] 0]
        }
        if {$end eq ""} {
          puts $figures [join [list $name $kind $edge - - - -] "\t"]
          continue
        }
        puts $figures [join [list $name $kind $edge [launch $end] [format %.2f [get_property $end arrival]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
      }
    }
  }
}
close $figures
