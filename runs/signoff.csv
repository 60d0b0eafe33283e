name,figure,value
colobus_me,bench_cycles_per_block,1511
colobus_me,bench_fine_lanes,4
colobus_me,bench_steady_interval,1157
colobus_me,cell_area_um2,18770.8
colobus_me,core_area_um2,57537.4
colobus_me,die_area_um2,59637.2
colobus_me,excepted_endpoints,0
colobus_me,exceptions,2
colobus_me,hold_slack_ns,0.002112
colobus_me,period_ns,0.673
colobus_me,power_mw,111.060
colobus_me,setup_slack_ns,0.03864
colobus_me,standard_cell_power_mw,40.782
colobus_me,steady_interval_margin,-63
colobus_me,synth_cells,95470
colobus_me,timed_endpoints,117616
colobus_me,wire_length_um,856108
colobus_me_eco,bench_cycles_per_block,1511
colobus_me_eco,bench_fine_lanes,4
colobus_me_eco,bench_steady_interval,1157
colobus_me_eco,cell_area_um2,18785.2
colobus_me_eco,core_area_um2,57537.4
colobus_me_eco,die_area_um2,59637.2
colobus_me_eco,eco_power_mw,111.109
colobus_me_eco,eco_standard_cell_power_mw,40.832
colobus_me_eco,excepted_endpoints,0
colobus_me_eco,exceptions,2
colobus_me_eco,hold_slack_ns,0.002133
colobus_me_eco,period_ns,0.673
colobus_me_eco,power_mw,111.109
colobus_me_eco,setup_slack_ns,0.029957
colobus_me_eco,standard_cell_power_mw,40.832
colobus_me_eco,steady_interval_margin,-63
colobus_me_eco,synth_cells,96057
colobus_me_eco,timed_endpoints,117616
colobus_me_eco,wire_length_um,856497
