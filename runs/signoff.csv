name,figure,value
colobus_me,bench_cycles_per_block,1511
colobus_me,bench_fine_lanes,4
colobus_me,bench_steady_interval,1157
colobus_me,cell_area_um2,18975.6
colobus_me,core_area_um2,57537.4
colobus_me,die_area_um2,59637.2
colobus_me,excepted_endpoints,0
colobus_me,exceptions,2
colobus_me,hold_slack_ns,0.009672
colobus_me,period_ns,0.673
colobus_me,power_bound_mw,111.694
colobus_me,power_mw,111.694
colobus_me,setup_slack_ns,0.048611
colobus_me,standard_cell_power_bound_mw,41.4175
colobus_me,standard_cell_power_mw,41.4175
colobus_me,steady_interval_margin,-63
colobus_me,synth_cells,96344
colobus_me,timed_endpoints,117888
colobus_me,wire_length_um,869145
