# ssc_top constraints for the layout flow

# Every mode is timed at the functional period with scan_en, test_mode and bist_mode left
# free, so repair covers the shift and BIST paths too. Sign-off reads func.sdc, bist.sdc
# and shift.sdc.
# period of the grade in GRADE (constraints/grades)
source constraints/grades/$::env(GRADE).tcl

set reset_asynchronous 0
source constraints/ssc_top/top.sdc

# scan_en switches only in test, where the clock runs at 50 ns. Four functional cycles
# (40 ns at 100 MHz, 47 ns at 85 MHz) stand in for that period, and hold stays checked
# at the launch edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# bist_mode changes only while rst_n is low, at least one edge after it falls and one
# before it rises, so its paths get two cycles. Sign-off holds it constant in every mode.
set_multicycle_path 2 -setup -from [get_ports bist_mode]
set_multicycle_path 1 -hold -from [get_ports bist_mode]

# The partition's views give one delay per arc, from its late paths, so they overstate
# its earliest outputs. In flat timing of T9, mg_data[7] of u_part1 came 0.55 ns before
# the view's 2.259 ns at the slow corner, and hold into the merge register missed by
# 0.326 ns where the top alone saw +0.431. The flow times the views' arcs 25% early, so
# that hold repair covers the crossings. Sign-off's own SDC has no such derate.
set_timing_derate -early -cell_delay 0.75 [get_cells {u_part0 u_part1 u_part2 u_part3}]

# Flat timing counts the neighbours' launch from the mean register arrival of the whole
# block, which the partitions' 9,000 registers set and the top alone cannot see. In T9
# it came 0.25 ns before the top's own, so the flow gives the inputs' hold 0.3 ns of
# margin. rst_n keeps its own minimum of 0, since the reset bypass reaches every register.
set_input_delay {*}$outside -min -0.3 [get_ports {in_valid in_data[*] scan_en test_mode bist_mode scan_in[*]}]
