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

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "slvt_over_limit"
build = "for def in build/l2_bank/placed.def build/l2_bank/final.def; do [ -f $def ] && sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $def; done; true"
command = "make check-slvt-l2_bank"
says = "limit 28 %: FAIL"
needs = ["build/l2_bank/placed.def", "build/l2_bank/final.def"]

[[fault]]
name = "outline_grown"
build = "sed -i 's/^export CORE_AREA = .*/export CORE_AREA = 1.08 1.08 95.04 140.4/' flow/l2_bank/config.mk"
command = "make check-util-l2_bank"
says = "window 60 to 72 %): FAIL"
needs = ["build/l2_bank/placed.def"]

[[fault]]
name = "no_clock_tree"
build = "cd build/l2_bank && for stage in cts route final; do [ -f $stage.odb ] && cp place.odb $stage.odb; done; true"
command = "make check-clock-l2_bank"
says = "has no clock tree"
needs = ["build/l2_bank/place.odb", "build/l2_bank/cts.odb", "build/l2_bank/route.odb", "build/l2_bank/final.odb"]

[[fault]]
name = "scan_enable_cut"
build = "make check-scan-l2_bank && sed -i \"0,/\\.SE([^)]*)/s//.SE(1'b0)/\" build/checks/l2_bank/scan/l2_bank_*.v"
command = "make check-scan-l2_bank"
says = "SCAN FAIL"
needs = ["build/l2_bank/final.odb"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the full test interface of its level; its reset arrives already synchronized from the top, whose own test_mode bypasses the synchronizer, and scan_en drives the clock gates' test enable"
