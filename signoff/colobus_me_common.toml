# The parts of both speed grades' configurations that follow the one layout: the design, its
# files, the macros' models, the inserted scan ports, the own benches and the allowed items.
# Each grade's configuration includes this file beside its locked limits.
design = "design.json"

[files]
synth = "build/synth/colobus_me.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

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
