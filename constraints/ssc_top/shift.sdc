# ssc_top constraints, scan shift

# port budgets of the grade in GRADE (constraints/grades), at the shift clock's period
source constraints/grades/$::env(GRADE).tcl
set period 50.0

# Shift holds scan_en and test_mode high, so the reset pin reaches every register
# directly, and keeps BIST off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

set reset_asynchronous 0
source constraints/ssc_top/top.sdc
