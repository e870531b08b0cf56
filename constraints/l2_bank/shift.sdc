# l2_bank, scan shift mode (ps, fF)

# clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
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
# Shift mode: every scan flop takes SI and every clock gate is open; the tester drives the reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, against the mean clock arrival at the registers: half the shift period
# outside, as for any other scan segment of the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 2500 [get_ports {scan_in* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* core_rst_n}]
set_input_delay {*}$outside -max 2500 [get_ports {req_valid req_reject req_port* req_op* req_word* req_be* req_wdata* drop_core* rsp_credit}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_reject req_port* req_op* req_word* req_be* req_wdata* drop_core* rsp_credit}]

set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
