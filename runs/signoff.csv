name,figure,value
colobus_me,bench_cycles_per_block,1511
colobus_me,bench_fine_lanes,4
colobus_me,bench_steady_interval,1162
colobus_me,cell_area_um2,19236.5
colobus_me,core_area_um2,57537.4
colobus_me,die_area_um2,59637.2
colobus_me,excepted_endpoints,0
colobus_me,exceptions,1
colobus_me,hold_slack_ns,0.010165
colobus_me,period_ns,0.673
colobus_me,power_mw,112.513
colobus_me,setup_slack_ns,0.059874
colobus_me,standard_cell_power_bound_mw,42.2859
colobus_me,standard_cell_power_mw,42.2859
colobus_me,steady_interval_margin,-58
colobus_me,synth_cells,97138
colobus_me,timed_endpoints,147634
colobus_me,wire_length_um,876800
colobus_me_1600,bench_cycles_per_block,1511
colobus_me_1600,bench_fine_lanes,4
colobus_me_1600,bench_steady_interval,1162
colobus_me_1600,cell_area_um2,19236.5
colobus_me_1600,core_area_um2,57537.4
colobus_me_1600,die_area_um2,59637.2
colobus_me_1600,excepted_endpoints,0
colobus_me_1600,exceptions,1
colobus_me_1600,hold_slack_ns,0.010165
colobus_me_1600,period_ns,0.625
colobus_me_1600,power_mw,121.029
colobus_me_1600,setup_slack_ns,0.011874
colobus_me_1600,standard_cell_power_mw,45.453
colobus_me_1600,steady_interval_margin,-58
colobus_me_1600,synth_cells,97138
colobus_me_1600,timed_endpoints,147634
colobus_me_1600,wire_length_um,876800
