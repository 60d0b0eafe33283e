# bad input for the stall-path report: the functional constraints with a
# false path on one stall register, which the report must fail
source [file join [file dirname [info script]] ../../../constraints/func.sdc]
set_false_path -from [get_cells {u_search.u_stall.stall_pass*}]
