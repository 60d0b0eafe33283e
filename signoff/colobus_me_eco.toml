include = "signoff/colobus_me.limits.toml"
design = "build/eco/source/design.json"

# release 1.2's power goals, and release 1.2 plus 1% for the ECO
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 45.0

[[goal]]
figure = "power_mw"
max = 125

[[goal]]
figure = "eco_power_mw"
value = "power_mw"
max = 112.2

[[goal]]
figure = "eco_standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.2

[files]
synth = "build/eco/synth/colobus_me.v"
def = "build/eco/flow/8_exclusion.def"
gds = "build/eco/flow/8_exclusion.gds"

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

[[allow]]
what = "unread_input"
names = ["cb_tlast", "rf_tlast"]
reason = "the engine counts the beats of each packet and request itself, so tlast is taken and not checked, as the interface specification states"
