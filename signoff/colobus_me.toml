include = ["signoff/colobus_me.limits.toml", "signoff/colobus_me_common.toml"]

# the 1.485 GHz grade of the one layout, which is closed at 625 ps

# power on the workload at the slow corner: release 3.0's 41.42 mW of standard cells and 5%,
# the cost that the faster grade may add, within the bounds of revision 1.2
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.50

[[goal]]
figure = "standard_cell_power_bound_mw"
value = "power_mw - macro_power_mw"
max = 45.0

[[goal]]
figure = "power_mw"
max = 125

# hold at the fast corner in both modes, with room for a chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# setup at the slow corner, release 1.3's figure
[[goal]]
figure = "setup_slack_ns"
min = 0.030

# port registers no further from their mean arrival than in release 2.1, since the chip's tree
# is built to that mean
[[goal]]
figure = "port_skew_ns"
max = 0.0283

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
