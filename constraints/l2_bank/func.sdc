# l2_bank, functional mode (ps, fF)

# clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% on top of the cells' 5%.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
# The layout flow sets SCAN_PORTS_FREE and leaves both ports free, so that the shift paths
# get their hold repair with the functional ones. Sign-off holds them here.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Functional mode: scan shift is off and the reset comes through its synchronizer.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, against the mean clock arrival at the registers; a -min of 0 leaves the hold
# margin at every pin to the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# request from the hub: grant register, entry and port multiplexers and the spine wire outside,
# 350 ps inside for the input queue
set request_in [get_ports {req_valid req_reject req_port* req_op* req_word* req_be* req_wdata*}]
set_input_delay {*}$outside -max 458 $request_in
set_input_delay {*}$outside -min 0 $request_in

# reservation drops, registered with the grant
set_input_delay {*}$outside -max 458 [get_ports drop_core*]
set_input_delay {*}$outside -min 0 [get_ports drop_core*]

# response credit from the hub station
set_input_delay {*}$outside -max 458 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# synchronized reset from the top
set_input_delay {*}$outside -max 458 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# test
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 458 $test_in
set_input_delay {*}$outside -min 0 $test_in

# response and request credit to the hub, from flops: 200 ps inside, the spine wire and the
# station's setup outside
set response_out [get_ports {rsp_next_valid rsp_next_port* rsp_valid rsp_port* rsp_op* rsp_err rsp_data* req_credit}]
set_output_delay {*}$outside -max 608 $response_out
set_output_delay {*}$outside -min 0 $response_out

# scan chain ends
set_output_delay {*}$outside -max 608 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
