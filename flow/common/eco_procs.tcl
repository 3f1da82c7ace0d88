# Procedures that the ECO's sessions share (eco.tcl, eco_reroute.tcl)

# Nets that a level draws itself (DRAWN_NETS_TCL, the top's H-tree) stand as special
# wiring while the routers run, and as ordinary wiring in the database that a session
# writes.
proc eco_drawn_nets {wiring} {
  if {[env_var_exists_and_non_empty DRAWN_NETS_TCL]} {
    set ::drawn_nets_wiring $wiring
    source $::env(DRAWN_NETS_TCL)
  }
}

# Diodes beside the gates that the antenna check still marks after the router's repair

# repair_antennas puts its diode beside the gates that a violation lists, and on a net
# that already carries a diode those can be the diode's own pin. In T29 the top's input
# in_data[69] kept a Metal2 ratio of 209.65 against 200 at hold1897/A through the ECO's
# three rounds: the gate's diode from global routing (ANTENNA_88) stood 90.72 um north of
# it, joined only through Metal3, and each round's new diode went beside that diode. Here
# each marked gate that is not itself a diode gets a diode on the free sites nearest to
# its pin, and its net is routed again. The fillers leave the rows first, and the caller
# fills them again.

# The gates that the check's report marks: "Pin: INST/TERM (MASTER)" heads each gate's
# figures, and a figure over its limit ends in "(VIOLATED)". Given a fraction, the gates
# of a verbose report whose cumulative area ratio reaches that fraction of its limit
# count too.
proc eco_antenna_gates {report {near 0}} {
  set block [ord::get_db_block]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set gates [dict create]
  set pin ""
  set cumulative ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> name master]} {
      set pin $name
      set cumulative ""
      continue
    }
    if {[regexp {^\s*Pin:} $line]} {
      error "ECO: can't read the antenna report line '$line'"
    }
    if {[regexp {^\s*Net:} $line]} {
      set pin ""
      continue
    }
    if {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      dict set gates $pin 1
    }
    if {$near > 0 && $pin ne ""} {
      if {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
        set cumulative $value
      } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
        if {$cumulative eq ""} {
          error "ECO: no cumulative area ratio of $pin before '$line'"
        }
        if {$limit > 0 && $cumulative >= $near * $limit} {
          dict set gates $pin 1
        }
        set cumulative ""
      }
    }
  }
  set iterms {}
  foreach pin [dict keys $gates] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
      error "ECO: can't read the antenna report's pin '$pin'"
    }
    set inst [$block findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "ECO: the antenna report names no instance of this block: $inst_name"
    }
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      error "ECO: $inst_name has no pin $term"
    }
    lappend iterms $iterm
  }
  return $iterms
}

# The legal site nearest to the pin's centre where a diode fits between the cells of its
# row, within six rows and 40 um; an empty list if there is none.
proc eco_free_site {iterm width} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach_x [ord::microns_to_dbu 40]
  set reach_y [ord::microns_to_dbu [expr {6 * 3.78}]]
  set window [list [expr {$pin_x - $reach_x - $width}] [expr {$pin_y - $reach_y}] \
                  [expr {$pin_x + $reach_x + $width}] [expr {$pin_y + $reach_y}]]
  lassign $window wx1 wy1 wx2 wy2
  # what stands in the window: cells of every kind, and hard placement blockages
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMax] > $wx1 && [$cell xMin] < $wx2 && [$cell yMax] > $wy1 && [$cell yMin] < $wy2} {
      lappend taken [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set cell [$blockage getBBox]
    lappend taken [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < $wy1 || $row_y > $wy2 || [$row_box xMax] < $wx1 || [$row_box xMin] > $wx2} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_top [$row_box yMax]
    set spans {}
    foreach cell $taken {
      lassign $cell x1 y1 x2 y2
      if {$y2 > $row_y && $y1 < $row_top} {
        lappend spans [list $x1 $x2]
      }
    }
    set origin [$row_box xMin]
    # site-aligned positions, nearest to the pin first
    set first [expr {max($origin, $wx1)}]
    set first [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]
    set last [expr {min([$row_box xMax], $wx2) - $width}]
    for {set x $first} {$x <= $last} {incr x $site} {
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + ($row_top - $row_y) / 2 - $pin_y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set free 1
      foreach span $spans {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        set best_distance $distance
        set best [list $x $row_y [$row getOrient]]
      }
    }
  }
  return $best
}

# One round: a diode beside each marked gate, its net's wire destroyed and routed again.
# Returns the number of diodes placed; a gate without free sites nearby is reported and
# left to sign-off's antenna check.
proc eco_gate_diodes {report route_args {near 0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gates [eco_antenna_gates $report $near]
  if {![llength $gates]} {
    return 0
  }
  remove_fillers
  global_route -start_incremental
  set placed 0
  foreach iterm $gates {
    set net [$iterm getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set site [eco_free_site $iterm [$diode getWidth]]
    if {![llength $site]} {
      puts "ECO: no free site for a diode beside $name"
      continue
    }
    lassign $site x y orient
    set index 0
    while {[$block findInst "eco_gate_diode_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode "eco_gate_diode_$index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: diode [$inst getName] beside $name on [$net getName] at\
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr placed
  }
  global_connect
  # The check reads the rows afresh. Without it the placer's last picture, from before
  # the diodes, stood when the fillers went in, and two fillers came out on the diodes
  # (DPL-0033 in the first trial on T29's top).
  check_placement
  global_route -end_incremental
  if {$placed} {
    detailed_route {*}$route_args
  }
  return $placed
}

# The check, with its report written afresh; the number of nets that it marks. A verbose
# report gives the figures of every gate.
proc eco_check_antennas {report {verbose 0}} {
  file delete $report
  if {$verbose} {
    set count [check_antennas -verbose -report_file $report]
  } else {
    set count [check_antennas -report_file $report]
  }
  if {($count || $verbose) && ![file readable $report]} {
    error "ECO: check_antennas marked $count nets and wrote no report"
  }
  return $count
}

# The kit's deck on the GDS and check_antennas differ a little in their figures: the deck
# marked a gate of the partition at 200.2 against 200 that the check put at 199.68. So
# each gate at 90% of a limit or more gets a diode beside it too, in one round.
proc eco_near_limit_diodes {report route_args} {
  eco_check_antennas $report 1
  set placed [eco_gate_diodes $report $route_args 0.9]
  puts "ECO: $placed diodes beside gates near a limit"
  return $placed
}
