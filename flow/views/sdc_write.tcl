# Mode SDC as the final layout reads it, written out with every number resolved

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty -corner $corner $lib }
}

read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# The port budgets count from the mean register arrival only once the tree is marked
# built, as in sign-off's sessions. Before that they would count from the ideal clock.
set clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_RAW_SDC)

set means [open $::env(VIEWS_MEANS) w]
foreach corner $corners {
    puts $means "$corner [mean_clock_arrival clk $corner]"
}
close $means
