# ssc_top clock H-tree: pin shapes and the TopMetal1 columns, shared by the tree and
# routing steps

# Metal1 shapes of an instance pin in DBU, {x1 y1 x2 y2} each, after the instance's
# orientation.
proc htree_pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
        [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    }
  }
  if {![llength $boxes]} {
    error "clock H-tree: no Metal1 shape on [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $boxes
}

# A coordinate on the manufacturing grid (5 nm), the nearest at or below it.
proc htree_on_grid {value} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  expr {$grid > 0 ? $grid * int(floor(double($value) / $grid)) : $value}
}

# Centre of the input pin's largest shape, in DBU, on the manufacturing grid.
proc htree_input_point {inst} {
  set best {}
  set best_area -1
  foreach box [htree_pin_boxes [$inst findITerm A]] {
    lassign $box x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$area > $best_area} {
      set best_area $area
      set best [list [htree_on_grid [expr {($x1 + $x2) / 2}]] [htree_on_grid [expr {($y1 + $y2) / 2}]]]
    }
  }
  return $best
}

# The output finger that a column rises from: an upright Metal1 shape of the output pin
# at least $gap um from x, the nearest such. Returns {x y1 y2} in DBU.
proc htree_output_finger {inst x gap} {
  set gap [ord::microns_to_dbu $gap]
  set best {}
  foreach box [htree_pin_boxes [$inst findITerm X]] {
    lassign $box x1 y1 x2 y2
    if {$y2 - $y1 <= $x2 - $x1} {
      continue
    }
    set centre [htree_on_grid [expr {($x1 + $x2) / 2}]]
    set distance [expr {abs($centre - $x)}]
    if {$distance >= $gap && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $centre $y1 $y2]
    }
  }
  if {$best eq ""} {
    error "clock H-tree: no output finger of [$inst getName] $gap DBU from $x"
  }
  lrange $best 1 end
}

# Supply wires of a layer, for the spacing checks below.
proc htree_supply_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# The row for a tap near a partition pin at pin_y (DBU): the nearest one where the tap's
# input, and the TopMetal2 bar that reaches it, stand at least 1 um from the pin's height,
# so that the leg passes the input's stack, and the bar keeps its spacing to the
# TopMetal2 supply stripes.
proc htree_tap_row {cell pin_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set reach [expr {[$tm2 getWidth] / 2 + [$tm2 getSpacing]}]
  set input_y {}
  foreach mpin [[$master findMTerm A] getMPins] {
    foreach shape [$mpin getGeometry] {
      set input_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
  set supply [htree_supply_boxes $tm2]
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row
  }]]
  foreach entry [lrange $rows 0 9] {
    set row [lindex $entry 1]
    set row_y [[$row getBBox] yMin]
    if {[$row getOrient] in {R0 MY}} {
      set y [expr {$row_y + $input_y}]
    } else {
      set y [expr {$row_y + [$master getHeight] - $input_y}]
    }
    if {abs($y - $pin_y) < 1000} {
      continue
    }
    set clear 1
    foreach box $supply {
      if {$y + $reach > [lindex $box 1] && $y - $reach < [lindex $box 3]} {
        set clear 0
      }
    }
    if {$clear} {
      return [ord::dbu_to_microns $row_y]
    }
  }
  error "clock H-tree: no row for a tap near [ord::dbu_to_microns $pin_y] um"
}
# Two TopMetal1 columns stand this far apart at least: a 1.64 um line, its 1.64 um
# spacing and half of a 1.9 um via pad, with room to spare.
set ::htree_column_gap 4.5
