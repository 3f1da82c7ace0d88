# ssc_part constraints, BIST mode

# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

# bist_en is static from reset on in a BIST run, and scan shift is off.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 0 [get_ports scan_en]

source constraints/ssc_part/partition.sdc
