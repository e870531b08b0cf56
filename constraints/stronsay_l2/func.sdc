# stronsay_l2 functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# The layout flow sets SCAN_PORTS_FREE and leaves scan_en free, so that the chains get their hold repair
# with the functional paths.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}
# The reset bypass of test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports
set core_clock [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set core_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$core_clock -max 330 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 375 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AHB-Lite register port
set fabric_clock [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric_clock -max 1500 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1500 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# resets
# The bounds below ignore clock latency, so the resets count from their clock's edge at the pin. Taken from the
# tree's mean arrival, as the port budgets are, they would start a path already 550 ps late.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Both resets assert asynchronously and are released through a two-flop synchronizer. The asserted core_rst_n
# also forces req_ready and rsp_valid low through a gate, and fabric_rst_n holds the AHB outputs idle and the
# register block's request down. These paths are bounded to one period of the reset's own clock instead of being
# timed against an edge.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 3333 -ignore_clock_latency -from [get_ports fabric_rst_n]
# The synchronizers take the metastability of a release, and a fall at an edge leaves the register request at
# either value with its command already loaded, so the hold checks from the reset pins are dropped.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# scan ports
# The delays keep every scan port constrained. Scan data moves only while scan_en is 1, which the shift mode
# times at its own period.
# The last chain (scan_in[47] to scan_out[47]) holds the register block's fabric side, so its ports are timed on
# fabric_clk. On the core clock's mean arrival the crossing bound would count 550 ps of tree into them.
set core_scan_in {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[47]}} { lappend core_scan_in $port }
}
set core_scan_out {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne {scan_out[47]}} { lappend core_scan_out $port }
}
set_input_delay {*}$core_clock -max 330 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 375 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 1500 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric_clock -max 1500 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[47]}]
# In this mode the chains' ports carry nothing that is used, and their wires run from mid-south to every bank.
# The false paths keep to the core clock; the register block's fabric chain keeps the crossing bound below.
# The scan inputs keep their hold check, which is the shift mode's (minimum 0 at the mean arrival): the layout
# flow leaves scan_en free, so its hold repair then covers the first flop of each chain, which missed shift hold
# by 50 ps at SS while the path was false in both checks.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_ports scan_out*]

# clock crossings
# The register block moves requests and acknowledges between the two clocks through l2_sync synchronizers,
# and the handshake holds each data word stable until it is sampled. The crossings are bounded to one core
# period, so that a word settles before its synchronized request can be seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The synchronizers take the metastability, so the crossings need no hold checks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
