# Nets that extraction reads in pieces, routed again on the ECO's database

# The detailed router can leave a net joined only where two of its shapes touch, which
# layout checks accept and extraction does not: in S21 three spare tie nets came out in
# two pieces each, and sign-off's parasitics check failed on them. Their wires go, and
# they are routed again. A held net is released for the routing and held again after it.
# Clock nets are left as they are, since the tree's balance and the top's drawn H-tree
# rest on their wires; sign-off judges them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
# The drawn nets stand as special wiring while the routers run. Without that the router
# stopped on the top's H-tree (DRT-1231 at clk_htree_centre/X) in a trial on T29's top.
eco_drawn_nets special

set stream [open $::env(RESULTS_DIR)/6_1_split_nets.txt]
set names [split [string trim [read $stream]] "\n"]
close $stream
global_route -start_incremental
set held {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO: clock net $name is in pieces and is left as it is"
    continue
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: nets in pieces routed again: [llength $names] listed, [llength $held] held"
global_route -end_incremental
set route_args [list -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# The diodes of the antenna repair need free sites, so the fillers leave the rows first
# (the legalizer failed on the first diode with them in, DPL-0036 in a trial on T29's
# top), and are placed again at the end.
set refill 0
set rounds 0
while {[check_antennas] && $rounds < 3} {
  if {!$refill} {
    remove_fillers
    set refill 1
  }
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[eco_near_limit_diodes $::env(REPORTS_DIR)/6_1_reroute_antennas_near.log $route_args]} {
  set refill 1
}
set antenna_report $::env(REPORTS_DIR)/6_1_reroute_antennas.log
set diode_rounds 0
while {$diode_rounds < 3 && [eco_check_antennas $antenna_report]} {
  set refill 1
  if {![eco_gate_diodes $antenna_report $route_args]} {
    break
  }
  incr diode_rounds
}
if {$refill} {
  check_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
foreach net $held {
  $net setDoNotTouch 1
}
eco_drawn_nets regular
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
