# stronsay_l2: the top level with its spine and eight l2_bank partitions
kind = "block"
kit = "asap7"

# first estimate 36,000 cells of the top's own logic; synthesis gives about 67,000 after the hub's
# front-slot restructuring, and the ceiling stays at twice the first estimate
cells = 72000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# core ports
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

# AHB-Lite register port on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2% of the 3% static drop; each partition takes the other 1%
[limits]
ir_drop_pct = 2.0

# throughput of the workload run, uniform addresses, one atomic in four
[[goal]]
figure = "bench_requests_per_cycle"
min = 6.0

# uncontended load latency, worst port and bank
[[goal]]
figure = "bench_max_load_latency_cycles"
max = 8

# back-to-back same-address atomics from one port
[[goal]]
figure = "bench_max_hot_atomic_interval_cycles"
max = 1
