# Mean clock arrival at the partition's registers behind its clk pin, at the slow corner on
# the extracted routed block, for the top's clock padding. The pin is driven with the
# 0.1 ns transition of the top's tap buffers and no derate, as flat timing sees it.

read_liberty $::env(LATENCY_CELL_LIB)
read_liberty $::env(LATENCY_SRAM_LIB)
read_db $::env(LATENCY_DB)
read_spef $::env(LATENCY_SPEF)

create_clock -name clk -period 10.0 [get_ports clk]
set_input_transition 0.1 [get_ports clk]
set_propagated_clock [all_clocks]

set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count < 1000} {
  error "clock latency: only $count register clock pins found"
}
set mean [expr {$total / $count}]

set out [open $::env(LATENCY_OUT) w]
puts $out [format "%.3f" $mean]
close $out
puts [format "Clock latency: %d registers, mean arrival %.3f ns behind clk (slow)" $count $mean]
