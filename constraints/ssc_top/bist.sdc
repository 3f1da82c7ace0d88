# ssc_top constraints, memory BIST

set period 11.76

# The March test runs at the functional clock with the BIST port selected and scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]

set reset_asynchronous 1
source constraints/ssc_top/top.sdc
