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
