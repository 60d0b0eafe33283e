include = "signoff/colobus_me.limits.toml"
design = "design.json"

# The trial layout is built from a copy of the final layout, and a variant can start from another
# copy (-D base=..., -D trial=...).
[vars]
base = "build/flow/7_eco"
trial = "build/metal_trial"

[files]
synth = "build/synth/colobus_me.v"
def = "$trial/metal_trial.def"

# Only metal may change: every cell, fill too, stays on its master and site.
[frozen]
start = "$base.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a trial of the metal-only change of revision 2.1 on the base layout of revision 2.0"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
