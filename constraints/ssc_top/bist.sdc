# ssc_top constraints, memory BIST

# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

# The March test runs at the functional clock with the BIST port selected and scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]

set reset_asynchronous 1
source constraints/ssc_top/top.sdc
