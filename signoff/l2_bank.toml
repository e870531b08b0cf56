include = "signoff/l2_bank.limits.toml"
design = "designs/l2_bank.json"

[files]
synth = "build/l2_bank/synth.v"
def = "build/l2_bank/final.def"
gds = "build/l2_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Partition budgets from the floorplan: 350 ps inside for request pins, 200 ps inside for the
# flopped outputs (doc/plan.rst, Budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
