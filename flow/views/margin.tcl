# Worst setup path of ssc_top flat or of ssc_part alone, one mode and grade a session

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {VIEWS_SDC VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(VIEWS_SDC)]} {
  fail "input: cannot read $::env(VIEWS_SDC)"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# worst path over every path group
# A new search frees the path ends of the last one, so the count of negative endpoints
# comes first and the worst path's names are taken at once.
set negative [sta::endpoint_violation_count max]
set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no timed setup path"
}
set end [lindex $ends 0]
set slack [get_property $end slack]
set start [get_full_name [get_property $end startpoint]]
set endpoint [get_full_name [get_property $end endpoint]]
set period [get_property [get_clocks clk] period]
puts [join [list MARGIN [format %.3f $period] [format %.3f $slack] $negative $start $endpoint] "\t"]

file mkdir [file dirname $::env(VIEWS_REPORT)]
set stream [open $::env(VIEWS_REPORT) w]
puts $stream "# worst setup path of $design, libraries $::env(VIEWS_LIBS)"
puts $stream "# constraints $::env(VIEWS_SDC), grade $::env(GRADE)"
foreach line [split $annotation "\n"] {
  puts $stream "# $line"
}
puts $stream ""
close $stream
set to [get_pins -quiet $endpoint]
if {![llength $to]} {
  set to [get_ports $endpoint]
}
report_checks -to $to -path_delay max -format full_clock_expanded -group_path_count 1 \
  -fields {capacitance slew fanout} -digits 3 >> $::env(VIEWS_REPORT)
puts "SESSION DONE"
exit 0
