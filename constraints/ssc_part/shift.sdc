# ssc_part constraints, scan shift

# port budgets of the grade in GRADE (constraints/grades), at the shift clock's period
source constraints/grades/$::env(GRADE).tcl
set period 50.0

# Shift holds scan_en high, which also closes the banks' clock gates, and keeps the BIST port off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/ssc_part/partition.sdc
