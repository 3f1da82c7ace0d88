# ssc_part constraints for the layout flow

# Every mode is timed at the functional period with scan_en and bist_en left free, so
# repair covers the shift and BIST paths too. Sign-off reads func.sdc, bist.sdc and shift.sdc.
# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

source constraints/ssc_part/partition.sdc

# scan_en switches only in test, where the clock runs at 50 ns. Four functional cycles
# (40 ns at 100 MHz, 47 ns at 85 MHz) stand in for that period, and hold stays checked
# at the launch edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# bist_en changes only while rst_n is low, for at least two cycles, so its paths get two.
set_multicycle_path 2 -setup -from [get_ports bist_en]
set_multicycle_path 1 -hold -from [get_ports bist_en]

# At 10 ns the partition's worst paths were chains of small cells on long wires, a
# sg13g2_buf_1 into 240 fF at 1.53 ns of transition, an inverter at 0.92 ns and an o21ai
# at 1.43 ns (S11, S12 and S13, exchange outputs and classification). Such stages gain
# most from sign-off's 12% of extra capacitance at the slow corner, so the flow holds
# every net to 1.0 ns here, against the cells' own 2.5 ns. Sign-off's SDC has no such limit.
set_max_transition 1.0 [current_design]

