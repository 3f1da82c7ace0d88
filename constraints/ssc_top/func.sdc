# ssc_top constraints, functional mode

# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

# Functional operation never shifts, never bypasses the reset synchronizer and keeps BIST off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

set reset_asynchronous 1
source constraints/ssc_top/top.sdc
