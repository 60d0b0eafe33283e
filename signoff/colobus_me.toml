include = "signoff/colobus_me.limits.toml"
design = "design.json"

# power on the workload at the slow corner, release 2.1's figures, within the bounds of
# revision 1.2
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.70

[[goal]]
figure = "standard_cell_power_bound_mw"
value = "power_mw - macro_power_mw"
max = 45.0

[[goal]]
figure = "power_mw"
max = 111.96

[[goal]]
figure = "power_bound_mw"
value = "power_mw"
max = 125

# hold at the fast corner in both modes, with room for a chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# setup at the slow corner, release 1.3's figure
[[goal]]
figure = "setup_slack_ns"
min = 0.030

# less cell area than release 2.1's 19,287 um2
[[goal]]
figure = "cell_area_um2"
max = 19287.0

# port registers no further from their mean arrival than in release 2.1, since the chip's tree
# is built to that mean
[[goal]]
figure = "port_skew_ns"
max = 0.0283

[files]
synth = "build/synth/colobus_me.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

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
