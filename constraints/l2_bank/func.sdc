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

# Budgets as revised from the flat timing of the routed levels (top-route-6): each group keeps
# the inside delay that its worst pin took there plus 15 ps, and the top takes the rest of the
# 808 ps. No budget went below the first plan's 458 ps in and 608 ps out.

# request from the hub: grant register, entry and port multiplexers and the spine wire outside,
# the input queue inside
set_input_delay {*}$outside -max 493 [get_ports req_valid]
set_input_delay {*}$outside -max 595 [get_ports req_reject]
set_input_delay {*}$outside -max 556 [get_ports req_port*]
set_input_delay {*}$outside -max 515 [get_ports req_op*]
set_input_delay {*}$outside -max 551 [get_ports req_word*]
set_input_delay {*}$outside -max 556 [get_ports req_be*]
set_input_delay {*}$outside -max 549 [get_ports req_wdata*]
set request_in [get_ports {req_valid req_reject req_port* req_op* req_word* req_be* req_wdata*}]
set_input_delay {*}$outside -min 0 $request_in

# reservation drops, registered with the grant
set_input_delay {*}$outside -max 586 [get_ports drop_core*]
set_input_delay {*}$outside -min 0 [get_ports drop_core*]

# response credit from the hub station
set_input_delay {*}$outside -max 611 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# synchronized reset from the top
set_input_delay {*}$outside -max 458 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# test
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 458 $test_in
set_input_delay {*}$outside -min 0 $test_in

# response and request credit to the hub, from flops: the spine wire and the station's setup
# outside; rsp_port is left open at the top and keeps the first plan's figure
set_output_delay {*}$outside -max 662 [get_ports rsp_next_valid]
set_output_delay {*}$outside -max 665 [get_ports rsp_next_port*]
set_output_delay {*}$outside -max 667 [get_ports rsp_valid]
set_output_delay {*}$outside -max 608 [get_ports rsp_port*]
set_output_delay {*}$outside -max 671 [get_ports rsp_op*]
set_output_delay {*}$outside -max 662 [get_ports rsp_err]
set_output_delay {*}$outside -max 663 [get_ports rsp_data*]
set_output_delay {*}$outside -max 677 [get_ports req_credit]
set response_out [get_ports {rsp_next_valid rsp_next_port* rsp_valid rsp_port* rsp_op* rsp_err rsp_data* req_credit}]
set_output_delay {*}$outside -min 0 $response_out

# scan chain ends
set_output_delay {*}$outside -max 608 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
