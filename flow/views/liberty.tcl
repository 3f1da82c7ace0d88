# Liberty timing view of the assembled ssc_top, one corner a session

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {VIEWS_SDC VIEWS_LIBRARY VIEWS_VIEW VIEWS_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(VIEWS_SDC)]} {
  fail "input: cannot read $::env(VIEWS_SDC)"
}

# constraints
# OpenSTA has no command that removes a driving cell, and write_timing_model would add the
# clk port's driver into every arc, so clk is taken out of set_driving_cell while the mode
# SDC is read. Every other input keeps its driver.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

# view
file mkdir [file dirname $::env(VIEWS_VIEW)]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name ssc_top $::env(VIEWS_VIEW)

# Ports of the netlist, with the value that case analysis holds them at, for the check
set stream [open $::env(VIEWS_PORTS) w]
foreach port [get_ports *] {
  puts $stream [join [list [get_full_name $port] [get_property $port direction] \
                        [sta::pin_sim_logic_value [sta::get_port_pin $port]]] "\t"]
}
close $stream
puts "SESSION DONE"
exit 0
