include = ["signoff/stronsay_l2.limits.toml", "signoff/stronsay_l2.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/stronsay_l2/synth.v"
def = "build/stronsay_l2/final.def"
gds = "build/stronsay_l2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stronsay_l2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stronsay_l2/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "l2_bank"
lef = "build/l2_bank/l2_bank.lef"
gds = "build/l2_bank/final.gds"
lib = { slow = "build/l2_bank/l2_bank_SS.lib", typical = "build/l2_bank/l2_bank_TT.lib", fast = "build/l2_bank/l2_bank_FF.lib" }
report = "build/signoff/l2_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the register block's fabric-clock scan chain, timed on fabric_clk at the AHB port's budget
[[timing.port]]
name = "scan_in[47]"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "scan_out[47]"
modes = ["func"]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# drivers and loads of every port; the shift mode's budgets for the scan ports and the core
# and register ports, which carry no function while shifting
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "credit_not_reset"
build = "sed -i '/credit_q <= CREDIT_BITS.(HUB_QUEUE_DEPTH);/d' rtl/l2_port_req.sv"
command = "make xcheck"
says = "XCHECK FAIL"
