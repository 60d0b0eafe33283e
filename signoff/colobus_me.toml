include = "signoff/colobus_me.limits.toml"
design = "design.json"

# power on the workload at the slow corner: release 2.0 plus 1%, with release 2.0's bound on the
# standard cells, within the bounds of revision 1.2
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 42.05

[[goal]]
figure = "standard_cell_power_bound_mw"
value = "power_mw - macro_power_mw"
max = 45.0

[[goal]]
figure = "power_mw"
max = 113.1

[[goal]]
figure = "power_bound_mw"
value = "power_mw"
max = 125

# hold at the fast corner in both modes, with room for a chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# a change by metal alone, on spare cells and M1 to M4
[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The layout is the metal stage's, on the base layout of release 2.0. The netlist for equivalence
# is the synthesis of the checkout's RTL.
[files]
synth = "build/design_synth/colobus_me.v"
def = "build/flow/8_metal.def"
gds = "build/flow/8_metal.gds"

[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "revision 2.1 is made on release 2.0's layout by metal alone, so that its base layers and its masks above M4 are reused"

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

# The gate checks and the stall monitor are bound inside the design, which the design's own
# bench may not reach. The stall checks of the row, record and parameter gates and the read
# skids' scoreboard stand in files of their own beside the locked checks.
[[extra_bench]]
top = "colobus_me_tb"
files = ["tb/refill_dma_model.sv", "tb/colobus_me_tb.sv", "tb/gate_check.sv", "tb/stall_gate_binds.sv",
         "tb/stall_monitor.sv", "tb/skid_check.sv"]
plusargs = ["+test=reset_refill", "+test=reset_twice +seed=4", "+test=reset_idle", "+test=stalls +seed=1",
            "+test=stalls +seed=2", "+test=two_reads_fine", "+test=two_reads_coarse"]

[[allow]]
what = "unread_input"
names = ["cb_tlast", "rf_tlast"]
reason = "the engine counts the beats of each packet and request itself, so tlast is taken and not checked, as the interface specification states"
