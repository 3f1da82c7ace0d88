# ssc_top clock and port budgets, sourced by each mode file after its period and case analysis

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

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_delay 4.7
set output_delay 5.9

# sweep buffer
set_input_delay {*}$outside -max $input_delay [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $output_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# scan converter
set_output_delay {*}$outside -max $output_delay [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]

# test and BIST
set_input_delay {*}$outside -max $input_delay [get_ports {scan_en test_mode bist_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode bist_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_delay [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*] bist_done bist_fail}]

# reset
# With test_mode = 1 the tester drives rst_n at the test clock and the synchronizer is
# bypassed, so rst_n is a clocked input like the others, and the flow, which times every
# mode at the functional period, treats it the same way.
if {!$reset_asynchronous} {
  set_input_delay {*}$outside -max $input_delay [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
  # In func and bist rst_n is asserted asynchronously and released through the two-flop
  # synchronizer, so it has no clocked check, only a bound of one period with the port
  # budget taken from it. The input delay counts from the ideal edge, because the bound
  # leaves clock latency out at the capture too.
  set_input_delay -clock clk -max $input_delay [get_ports rst_n]
  set_input_delay -clock clk -min 0.0 [get_ports rst_n]
  set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
  # A release close to the clock edge can leave the synchronizer's first stage
  # metastable, and the second stage resolves it, so the removal check means nothing.
  set_false_path -hold -from [get_ports rst_n]
}
