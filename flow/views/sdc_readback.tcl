# A written SDC read on its own in a fresh session, then written once more for comparison

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_REWRITTEN_SDC)
puts "VIEWS SDC READ END"
