# the shift constraints with scan_en held high, so that no path from it is timed
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
