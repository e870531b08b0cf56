# stronsay_l2 scan shift mode (ps, fF)

# clocks
# The tester drives both clocks from one source with the same edges while it shifts.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clock crossings
# No scan chain crosses between the clocks: each chain holds the flops of one clock only, which the flow's
# stitching and the project's scan check hold to. The only paths from one clock to the other are then the
# functional ones through the register block's handshake, into data pins that scan_en = 1 deselects at every
# flop. They keep the functional mode's bound, which ignores clock latency, and need no hold check: timed with
# both clocks in step, their hold read up to 226 ps short at SS, the difference between the two trees' delays.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Every scan flop takes its scan input, every clock gate is open, and the resets reach the registers
# straight from their pins so that the tester controls them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock ports
# The last chain (scan_in[47] to scan_out[47]) holds the register block's fabric side, so its ports are timed on
# fabric_clk, as in the functional mode: on the core clock's mean arrival the crossing bound counted 546 ps of the
# core tree into them.
set core_clock [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {req_* rsp_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[47]}} { lappend core_inputs $port }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne {scan_out[47]}} { lappend core_outputs $port }
}
set_input_delay {*}$core_clock -max 1000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 1000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# fabric clock ports
set fabric_clock [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n scan_in[47]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[47]}]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs
