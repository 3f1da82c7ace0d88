# ssc_part clock and port budgets, sourced by each mode file after its period and case analysis

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# The top drives and captures every pin in registers at most about 2 ns of buffered wire
# away, and the exchange pins run register to register between partitions, so each side
# of a pin keeps about half the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget $part_input_budget
set output_budget $part_output_budget

# deal
set_input_delay {*}$outside -max $input_budget [get_ports {dl_valid dl_type dl_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dl_valid dl_type dl_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports dl_ready]
set_output_delay {*}$outside -min 0.0 [get_ports dl_ready]

# neighbour exchange
set exchange_input_budget $part_exchange_input_budget
set exchange_output_budget $part_exchange_output_budget
set_input_delay {*}$outside -max $exchange_input_budget [get_ports {xv_in[*] xa_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {xv_in[*] xa_in[*]}]
set_output_delay {*}$outside -max $exchange_output_budget [get_ports {xv_out[*] xa_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {xv_out[*] xa_out[*]}]

# merge
set_output_delay {*}$outside -max $output_budget [get_ports {mg_valid mg_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mg_valid mg_data[*]}]

# BIST
set_input_delay {*}$outside -max $input_budget [get_ports {bist_en bist_men bist_wen bist_addr[*] bist_value}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_men bist_wen bist_addr[*] bist_value}]
set_output_delay {*}$outside -max $output_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# scan and reset
# These pins run straight through the top to its own pins in test, where the neighbours
# take 4.7 ns before an input and 5.9 ns after an output whatever the grade. Their budgets
# are those figures and about 1.3 and 0.6 ns of the top's wire, in every grade.
set passthrough_input_budget 6.0
set passthrough_output_budget 6.5
set_input_delay {*}$outside -max $passthrough_input_budget [get_ports {scan_en scan_in[*] rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*] rst_n}]
set_output_delay {*}$outside -max $passthrough_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# strap
set_input_delay {*}$outside -max $input_budget [get_ports lower_on_xv]
set_input_delay {*}$outside -min 0.0 [get_ports lower_on_xv]

# The strap is tied at the top and never switches, so its path through the exchange
# output mux to xv_out and xa_out carries no data.
set_false_path -from [get_ports lower_on_xv] -to [get_ports {xv_out[*] xa_out[*]}]
