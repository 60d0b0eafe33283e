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

# the ECO's own targets: the patch is 120 cells and touches 307 nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 614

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

# Release 1.2's final layout. Fill is removed before the new cells are placed and put back around
# them, and the placement keep does not count fill cells, so it needs no exception.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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

# the gate checks, stall monitor and skid scoreboard of release 1.2, bound to the copy
[[extra_bench]]
top = "colobus_me_tb"
files = ["build/eco/source/tb/refill_dma_model.sv", "build/eco/source/tb/colobus_me_tb.sv", "build/eco/source/tb/gate_check.sv",
         "build/eco/source/tb/stall_gate_binds.sv", "build/eco/source/tb/stall_monitor.sv", "build/eco/source/tb/skid_check.sv"]
plusargs = ["+test=reset_refill", "+test=reset_twice +seed=4", "+test=reset_idle", "+test=stalls +seed=1",
            "+test=stalls +seed=2", "+test=two_reads_fine", "+test=two_reads_coarse"]

[[allow]]
what = "unread_input"
names = ["cb_tlast", "rf_tlast"]
reason = "the engine counts the beats of each packet and request itself, so tlast is taken and not checked, as the interface specification states"
