{
  "top": "l2_bank",
  "files": [
    "rtl/l2_pkg.sv",
    "rtl/l2_clock_gate.sv",
    "rtl/l2_sram.sv",
    "rtl/l2_resv_table.sv",
    "rtl/l2_amo_alu.sv",
    "rtl/l2_subbank.sv",
    "rtl/l2_bank_queue.sv",
    "rtl/l2_bank_rsp_queue.sv",
    "rtl/l2_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stronsay_l2_tb",
    "files": [
      "rtl/l2_bank_arbiter.sv",
      "rtl/l2_credit_counter.sv",
      "rtl/l2_hub.sv",
      "rtl/l2_hub_queue.sv",
      "rtl/l2_port_arbiter.sv",
      "rtl/l2_port_req.sv",
      "rtl/l2_port_rsp.sv",
      "rtl/l2_reg_ahb.sv",
      "rtl/l2_reg_core.sv",
      "rtl/l2_regs.sv",
      "rtl/l2_req_xbar.sv",
      "rtl/l2_reset_sync.sv",
      "rtl/l2_round_robin.sv",
      "rtl/l2_rsp_station.sv",
      "rtl/l2_rsp_xbar.sv",
      "rtl/l2_sync.sv",
      "rtl/stronsay_l2.sv",
      "tb/l2_ref_model.sv",
      "tb/stronsay_l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=opcodes",
      "+test=hazards",
      "+test=resv",
      "+test=latency",
      "+test=hot_atomic",
      "+test=workload",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/l2_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2_bank/config.mk",
    "sdc": [
      "constraints/l2_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
