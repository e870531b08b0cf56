# l2_bank: the bank partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# first estimate 33,000 cells; the first synthesis gave 7,854 at SUBBANKS = 2, the top of its
# range, so the planned size is corrected to that count and the ceiling is twice it
cells = 16000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1% of the 3% static drop; the top level takes the other 2%
[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# the partition outline at 66% starting utilization: 86.832 x 129.6 um
[[goal]]
figure = "die_area_um2"
max = 11254
