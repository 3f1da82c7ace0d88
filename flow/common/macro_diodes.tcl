# Diodes at the pins of hard macros

# check_antennas knows a macro's pin only by the figures of its LEF, while the antenna
# deck on the GDS counts the macro's own wiring and gates, and a diode only through the
# metal that joins it. So every macro input gets a diode in the pin's own column, in the
# nearest free row outside the pin edge's keep-out, where one Metal2 line can join the
# two. These go in before placement, since forcing them into placed rows after the clock
# tree moved 1,365 cells, clock buffers among them. Before global routing each is joined
# again to its pin's net, which buffering may have changed, and a gate that a macro
# output drives gets a diode on the free site nearest its pin. All are FIRM.

source [file join [file dirname [info script]] eco_procs.tcl]

# what no diode may overlap: the boxes of macros and hard placement blockages, and the
# fixed standard cells (taps, spares) by the bottom of their row
proc macro_diode_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes $corners
    } elseif {[$inst isFixed]} {
      dict lappend fixed [$box yMin] $corners
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $boxes $fixed]
}

proc macro_diode_overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} {
      return 1
    }
  }
  return 0
}

proc macro_input_diodes {{max_rows 8}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set anode [[$diode findMTerm A] getBBox]
  set anode_x [expr {([$anode xMin] + [$anode xMax]) / 2}]
  lassign [macro_diode_obstacles] obstacles fixed
  set rows [$block getRows]

  # diodes that this procedure placed, by row
  set used [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] == [$box yMin]} {
        set below 1
      } elseif {[$pin yMax] == [$box yMax]} {
        set below 0
      } else {
        error "macro diodes: [$inst getName]/[[$iterm getMTerm] getName] is not on a horizontal edge"
      }

      # rows under the pin, clear of the obstacles, nearest to the edge first
      set candidates {}
      foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $pin_x - $width || [$row_box xMax] < $pin_x + $width} {
          continue
        }
        if {$below && [$row_box yMax] <= [$box yMin]} {
          set distance [expr {[$box yMin] - [$row_box yMax]}]
        } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
          set distance [expr {[$row_box yMin] - [$box yMax]}]
        } else {
          continue
        }
        lappend candidates [list $distance $row]
      }
      set placed 0
      set tried 0
      foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set x [expr {$origin + int(round(double($pin_x - $anode_x - $origin) / $site)) * $site}]
        set y1 [$row_box yMin]
        set y2 [$row_box yMax]
        if {[macro_diode_overlaps $x $y1 [expr {$x + $width}] $y2 $obstacles]} {
          continue
        }
        incr tried
        if {$tried > $max_rows} {
          break
        }
        set key [$row getName],$y1
        set taken [expr {[dict exists $used $key] ? [dict get $used $key] : {}}]
        if {[dict exists $fixed $y1]} {
          lappend taken {*}[dict get $fixed $y1]
        }
        if {[macro_diode_overlaps $x $y1 [expr {$x + $width}] $y2 $taken]} {
          continue
        }
        set name "macro_diode_[regsub -all {\W} "[$inst getName]_[[$iterm getMTerm] getName]" _]"
        set cell [odb::dbInst_create $block $diode $name]
        $cell setOrient [$row getOrient]
        $cell setLocation $x $y1
        $cell setPlacementStatus FIRM
        [$cell findITerm A] connect $net
        odb::dbStringProperty_create $cell macro_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        dict lappend used $key [list $x $y1 [expr {$x + $width}] $y2]
        set placed 1
        incr count
        break
      }
      if {!$placed} {
        error "macro diodes: no free site in the column of [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "Macro input diodes: $count"
}

# each input diode on the net of its pin
proc macro_diode_reconnect {} {
  set block [ord::get_db_block]
  set count 0
  set moved 0
  foreach cell [$block getInsts] {
    set property [odb::dbStringProperty_find $cell macro_pin]
    if {$property eq "NULL"} {
      continue
    }
    set pin [$property getValue]
    regexp {^(.+)/([^/]+)$} $pin -> inst_name term
    set iterm [[$block findInst $inst_name] findITerm $term]
    set net [$iterm getNet]
    set anode [$cell findITerm A]
    if {[$anode getNet] ne $net} {
      $anode disconnect
      $anode connect $net
      incr moved
    }
    incr count
  }
  puts "Macro input diodes: $count, $moved joined again to their pins' nets"
}

proc macro_output_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" || ![$sink isInputSignal]} {
          continue
        }
        set site [eco_free_site $sink [$diode getWidth]]
        set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        if {![llength $site]} {
          error "macro diodes: no free site beside $sink_name"
        }
        lassign $site x y orient
        set cell [odb::dbInst_create $block $diode "macro_sink_diode_$count"]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  puts "Macro output sink diodes: $count"
}
