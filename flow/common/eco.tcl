# Electrical ECO on a routed block, with its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_eco_slow.spef
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

# Nets that a level draws itself stand as special wiring while the routers run.
eco_drawn_nets special

# before
report_check_types -max_slew -max_capacitance -max_fanout -violators
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Drivers within 5% of their capacitance limit on the extracted loads go up one size, all
# in one pass. repair_design below has no estimates of its own on a routed block and works
# on wire load models (EST-0027), and it left two output buffers at 315 and 308 fF against
# 300 in the first clean run of release 1.1. report_check_types -violators lists only the
# worst pin, which in T24 left a second output buffer at 300.04 fF, so every pin near its
# limit is read from the full list. The margin covers the diodes and reroutes that come
# after this step.
proc eco_overloaded {} {
  # The report's figures are read in fF to three places, and the units go back to the
  # library's pF at once: write_sdc below writes its loads in the command units, and
  # fF there had put 1,000 times the load on every output port of the written SDC (S19).
  set_cmd_units -capacitance fF -digits 3
  sta::redirect_string_begin
  sta::report_capacitance_checks NULL 2000 0 0 [sta::parse_scenes_or_all {}] max
  set text [sta::redirect_string_end]
  set_cmd_units -capacitance pF
  set insts {}
  foreach line [split $text "\n"] {
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)$} [string trim $line] -> pin limit load]} {
      error "ECO: can't read the capacitance report line '$line'"
    }
    # a port has no driver to size here
    if {![regexp {^(\S+)/[^/]+$} $pin -> name]} {
      continue
    }
    if {$load <= 0.95 * $limit} {
      continue
    }
    set key [string map {\\ ""} $name]
    if {![dict exists $::eco_instances $key]} {
      error "ECO: no instance $name"
    }
    lappend insts [dict get $::eco_instances $key]
  }
  return $insts
}

proc eco_next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.*_)([0-9]+)$} [$other getName] -> other_family other_size]
          && $other_family eq $family && $other_size > $size
          && ($best eq "" || $other_size < [lindex $best 0])} {
        set best [list $other_size [$other getName]]
      }
    }
  }
  lindex $best 1
}

# The SRAMs' inputs allow 0.5952 ns of transition, far below the cells' 2.5 ns, and a
# repair buffer at the end of a long wire came out 0.3 ps over it in S11, after this
# ECO's own repair. The driver of every such pin above 0.5 ns goes up a size too.
proc eco_slow_macro_drivers {} {
  set insts {}
  foreach macro [get_cells -quiet -filter "is_memory"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction==input"] {
      if {[get_property $pin slew_max] <= 0.5} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend insts [sta::sta_to_db_inst [$driver instance]]
      }
    }
  }
  lsort -unique $insts
}

# The report names instances with the netlist's escapes, the database without them.
set ::eco_instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_instances [string map {\\ ""} [$inst getName]] $inst
}
for {set round 0} {$round < 4} {incr round} {
  set overloaded [lmap inst [lsort -unique [concat [eco_overloaded] [eco_slow_macro_drivers]]] {
    expr {[eco_next_size [$inst getMaster]] ne "" ? $inst : [continue]}
  }]
  if {![llength $overloaded]} {
    break
  }
  foreach inst $overloaded {
    set bigger [eco_next_size [$inst getMaster]]
    puts "ECO: [$inst getName] [[$inst getMaster] getName] -> $bigger"
    replace_cell [$inst getName] $bigger
  }
}
# A driver that has no larger size is left to repair_design, and to sign-off's check.
foreach inst [eco_overloaded] {
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) is still within 5% of its capacitance limit"
}

# Repair on extracted loads. The diodes of the routing's antenna repair sit on these nets,
# so only the extracted figures show the misses that sign-off reads.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# Setup and hold on the same loads. The flow's last timing repair, at global route, saw
# the output path from u_deal_in to xv_out[11] with its 0.5 ns margin, and sign-off read
# it 0.17 ns short after the detailed routes and the slow corner's 12% of extra
# capacitance (S11). After this repair with a 0.1 ns margin the path stood at +0.048 ns
# here and at -0.056 ns in sign-off (S12), so the margin is 0.2 ns.
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move: everything else is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $locked] cells locked, [dict size $touched] nets rerouted"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A rerouted net can lose the diode that guarded it. One round of repair left three
# violations on the top's input nets in the first clean run (T20: ratios of 604, 334 and
# 240 against 200), so the repair and the routing repeat while the check finds any, three
# rounds at most; what is left then stands in the report below and fails sign-off.
set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "ECO: $antenna_rounds rounds of antenna repair"
eco_near_limit_diodes $::env(REPORTS_DIR)/6_0_eco_antennas_near.log $route_args
set antenna_report $::env(REPORTS_DIR)/6_0_eco_antennas.log
set diode_rounds 0
while {$diode_rounds < 3 && [eco_check_antennas $antenna_report]} {
  if {![eco_gate_diodes $antenna_report $route_args]} {
    break
  }
  incr diode_rounds
}
puts "ECO: $diode_rounds rounds of diodes beside marked gates"
eco_drawn_nets regular

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
