rtl/l2_pkg.sv
rtl/l2_amo_alu.sv
rtl/l2_bank.sv
rtl/l2_bank_arbiter.sv
rtl/l2_bank_queue.sv
rtl/l2_bank_rsp_queue.sv
rtl/l2_clock_gate.sv
rtl/l2_credit_counter.sv
rtl/l2_hub.sv
rtl/l2_hub_queue.sv
rtl/l2_port_arbiter.sv
rtl/l2_port_req.sv
rtl/l2_port_rsp.sv
rtl/l2_reg_ahb.sv
rtl/l2_reg_core.sv
rtl/l2_regs.sv
rtl/l2_req_xbar.sv
rtl/l2_reset_sync.sv
rtl/l2_resv_table.sv
rtl/l2_round_robin.sv
rtl/l2_rsp_station.sv
rtl/l2_rsp_xbar.sv
rtl/l2_sram.sv
rtl/l2_subbank.sv
rtl/l2_sync.sv
rtl/stronsay_l2.sv
sim/ICGx1_ASAP7_75t_L.v
sim/fakeram_256x64.v
tb/l2_ref_model.sv
tb/stronsay_l2_tb.sv
