include = ["signoff/colobus_me_1600.limits.toml", "signoff/colobus_me_common.toml"]

# the 1.6 GHz grade of the one layout: the same netlist, DEF and GDS timed at 625 ps, with the
# power of the bench's workload run at that period
[power]
workload = "test=workload +period_ns=0.625"

# power on the workload at the slow corner: the base grade's bounds of 45.0 mW of standard
# cells and 125 mW in all, scaled by 1.6 / 1.485
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 48.5

[[goal]]
figure = "power_mw"
max = 134.7

# hold at the fast corner in both modes, with room for a chip's flat timing; setup at least 0
# is the locked limit
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# port registers no further from their mean arrival than in release 2.1, since the chip's tree
# is built to that mean
[[goal]]
figure = "port_skew_ns"
max = 0.0283

[[mode]]
name = "func"
sdc = ["constraints/func_1600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
