# a line added after the functional case analysis
/^set_case_analysis 0/a set_max_transition 60 [current_design]
