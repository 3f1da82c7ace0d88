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

# Routed alone, a net met the same surroundings and came out in the same pieces in every
# round (spare_13_tie and spare_03_tie of S29). So the signal nets of the cells within
# 5 um of a listed net's cells are routed again with it.
set margin [ord::microns_to_dbu 5]
set areas {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set neighbours {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
        || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend neighbours [$net getName]
  }
}
puts "ECO: [llength $neighbours] neighbouring nets routed again"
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
