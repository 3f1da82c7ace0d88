# ssc_part constraints, functional mode

# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

# Functional operation never shifts and keeps the BIST port of every bank off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/ssc_part/partition.sdc
