name,figure,value
ssc_part,bench_cycles,4073
ssc_part,bench_latency_cycles,10
ssc_part,bench_sweep_cycles,33
ssc_part,cell_area_um2,298178
ssc_part,core_area_um2,2.48654e+06
ssc_part,die_area_um2,2.51348e+06
ssc_part,excepted_endpoints,96
ssc_part,exceptions,7
ssc_part,hold_slack_ns,0.070445
ssc_part,period_ns,11.76
ssc_part,power_mw,38.8268
ssc_part,setup_slack_ns,1.26081
ssc_part,synth_cells,11130
ssc_part,timed_endpoints,13876
ssc_part,wire_length_um,1.18154e+06
ssc_part_100mhz,bench_cycles,4073
ssc_part_100mhz,bench_latency_cycles,10
ssc_part_100mhz,bench_sweep_cycles,33
ssc_part_100mhz,cell_area_um2,298178
ssc_part_100mhz,core_area_um2,2.48654e+06
ssc_part_100mhz,die_area_um2,2.51348e+06
ssc_part_100mhz,excepted_endpoints,96
ssc_part_100mhz,exceptions,7
ssc_part_100mhz,hold_slack_ns,0.070445
ssc_part_100mhz,period_ns,10
ssc_part_100mhz,power_mw,45.6586
ssc_part_100mhz,setup_slack_ns,0.344604
ssc_part_100mhz,synth_cells,11130
ssc_part_100mhz,timed_endpoints,13876
ssc_part_100mhz,wire_length_um,1.18154e+06
ssc_part_gain_eco,bench_cycles,4073
ssc_part_gain_eco,bench_latency_cycles,10
ssc_part_gain_eco,bench_sweep_cycles,33
ssc_part_gain_eco,cell_area_um2,311335
ssc_part_gain_eco,core_area_um2,2.48654e+06
ssc_part_gain_eco,die_area_um2,2.51348e+06
ssc_part_gain_eco,excepted_endpoints,96
ssc_part_gain_eco,exceptions,7
ssc_part_gain_eco,hold_slack_ns,0.093635
ssc_part_gain_eco,period_ns,11.76
ssc_part_gain_eco,power_mw,39.0269
ssc_part_gain_eco,setup_slack_ns,0.959932
ssc_part_gain_eco,synth_cells,12571
ssc_part_gain_eco,timed_endpoints,14968
ssc_part_gain_eco,wire_length_um,1.2698e+06
ssc_top,bench_cycles,4073
ssc_top,bench_latency_cycles,10
ssc_top,bench_sweep_cycles,33
ssc_top,cell_area_um2,98362.3
ssc_top,core_area_um2,1.09622e+07
ssc_top,die_area_um2,1.09937e+07
ssc_top,excepted_endpoints,16
ssc_top,exceptions,11
ssc_top,hold_slack_ns,0.108699
ssc_top,max_delays_ns,11.76
ssc_top,period_ns,11.76
ssc_top,power_mw,162.663
ssc_top,setup_slack_ns,2.01862
ssc_top,synth_cells,2754
ssc_top,timed_endpoints,7509
ssc_top,wire_length_um,931307
ssc_top_100mhz,bench_cycles,4073
ssc_top_100mhz,bench_latency_cycles,10
ssc_top_100mhz,bench_sweep_cycles,33
ssc_top_100mhz,cell_area_um2,98362.3
ssc_top_100mhz,core_area_um2,1.09622e+07
ssc_top_100mhz,die_area_um2,1.09937e+07
ssc_top_100mhz,excepted_endpoints,16
ssc_top_100mhz,exceptions,11
ssc_top_100mhz,hold_slack_ns,0.108699
ssc_top_100mhz,max_delays_ns,10
ssc_top_100mhz,period_ns,10
ssc_top_100mhz,power_mw,191.285
ssc_top_100mhz,setup_slack_ns,0.258622
ssc_top_100mhz,synth_cells,2754
ssc_top_100mhz,timed_endpoints,7509
ssc_top_100mhz,wire_length_um,931307
ssc_top_gain_eco,bench_cycles,4073
ssc_top_gain_eco,bench_latency_cycles,10
ssc_top_gain_eco,bench_sweep_cycles,33
ssc_top_gain_eco,cell_area_um2,95862
ssc_top_gain_eco,core_area_um2,1.09622e+07
ssc_top_gain_eco,die_area_um2,1.09937e+07
ssc_top_gain_eco,excepted_endpoints,12
ssc_top_gain_eco,exceptions,11
ssc_top_gain_eco,hold_slack_ns,0.137924
ssc_top_gain_eco,max_delays_ns,11.76
ssc_top_gain_eco,period_ns,11.76
ssc_top_gain_eco,power_mw,163.385
ssc_top_gain_eco,setup_slack_ns,0.926181
ssc_top_gain_eco,synth_cells,2754
ssc_top_gain_eco,timed_endpoints,7465
ssc_top_gain_eco,wire_length_um,929571
