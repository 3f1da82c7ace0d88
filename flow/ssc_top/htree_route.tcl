# ssc_top clock H-tree wires: TopMetal1 columns, TopMetal2 bars, via stacks and legs

# The H-tree's nets are drawn here from the placed buffers, the same way every time. The
# clock pin's net and the trunk run upright on TopMetal1, the bar on a TopMetal1 column
# and one TopMetal2 line per row of taps, and each buffer pin is reached by a plain stack
# of vias under its column. Only the legs, from each tap to its partition's Metal3 clock
# pin, are on Metal2 and Metal3.
#
# While a router runs, the nets are special wiring (drawn_nets_wiring = special), which both
# routers leave alone and route around. The detailed router would otherwise take the
# nets up again and stop on pins that their stacks cover (DRT-1231). Everywhere else
# they are ordinary fixed wires (drawn_nets_wiring = regular), which extraction reads.
source [file join [file dirname [info script]] htree_geometry.tcl]
if {![info exists ::drawn_nets_wiring]} {
  set ::drawn_nets_wiring special
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach {key name} {m1 Metal1 m2 Metal2 m3 Metal3 m4 Metal4 m5 Metal5 tm1 TopMetal1 tm2 TopMetal2} {
  set ::htree_layer($key) [$tech findLayer $name]
}
foreach name {Via1_YY Via2_YX Via3_XY Via4_YX TopVia1EWNS TopVia2EWNS} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    error "clock H-tree: no via $name in the technology"
  }
  set ::htree_via($name) $via
}

# shapes of the net being drawn: {line layer x1 y1 x2 y2}, {via name x y} and
# {rect layer x1 y1 x2 y2}, in DBU
proc htree_line {layer x1 y1 x2 y2} {
  lappend ::htree_shapes [list line $layer $x1 $y1 $x2 $y2]
}

proc htree_via {name x y} {
  lappend ::htree_shapes [list via $name $x $y]
}

# A via's pad on Metal2 to Metal4 is below the layers' minimum area (0.144 um2), so each
# gets a 0.8 um patch along the layer's direction.
proc htree_patch {layer x y} {
  if {[$::htree_layer($layer) getDirection] eq "VERTICAL"} {
    lappend ::htree_shapes [list rect $layer [expr {$x - 100}] [expr {$y - 400}] [expr {$x + 100}] [expr {$y + 400}]]
  } else {
    lappend ::htree_shapes [list rect $layer [expr {$x - 400}] [expr {$y - 100}] [expr {$x + 400}] [expr {$y + 100}]]
  }
}

# Stack from a Metal1 pin at (x, y) to TopMetal1 or TopMetal2. A load's pin stands up to
# half a site off its column, and its stack steps across on Metal5 before the top via.
proc htree_stack {x y top {column_x ""}} {
  htree_via Via1_YY $x $y
  htree_patch m2 $x $y
  htree_via Via2_YX $x $y
  htree_patch m3 $x $y
  htree_via Via3_XY $x $y
  htree_patch m4 $x $y
  htree_via Via4_YX $x $y
  if {$column_x eq ""} {
    set column_x $x
  }
  if {$column_x != $x} {
    htree_line m5 $x $y $column_x $y
  }
  htree_via TopVia1EWNS $column_x $y
  if {$top eq "tm2"} {
    htree_via TopVia2EWNS $column_x $y
  }
}

# A stack lands only where the via's Metal1 pad lies inside the pin.
proc htree_landing {iterm x y} {
  foreach box [htree_pin_boxes $iterm] {
    lassign $box x1 y1 x2 y2
    if {$x - 105 >= $x1 && $x + 105 <= $x2 && $y - 145 >= $y1 && $y + 145 <= $y2} {
      return
    }
  }
  error "clock H-tree: a stack at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) misses\
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Stops where a drawn box would stand closer than the layer's spacing to a supply wire.
proc htree_clear_of_supply {layer box} {
  set spacing [$layer getSpacing]
  lassign $box x1 y1 x2 y2
  foreach supply [htree_supply_boxes $layer] {
    lassign $supply sx1 sy1 sx2 sy2
    if {$x1 - $spacing < $sx2 && $x2 + $spacing > $sx1 && $y1 - $spacing < $sy2 && $y2 + $spacing > $sy1} {
      error "clock H-tree: [$layer getName] wire [lmap value $box {ord::dbu_to_microns $value}]\
        within [ord::dbu_to_microns $spacing] um of a supply wire at [lmap value $supply {ord::dbu_to_microns $value}]"
    }
  }
}

# Special wiring on the cells' own layers stands over them as a blockage and fails the
# placement checks (DPL-0010), so the vias and wires on Metal1 and Metal2 wait for the
# ordinary wiring. Routing obstructions hold their Metal2 in the meantime.
set ::htree_cell_layers {m1 m2}

# Metal2 boxes of the net's shapes, {x1 y1 x2 y2} in DBU
proc htree_metal2_boxes {} {
  set boxes {}
  foreach shape $::htree_shapes {
    switch [lindex $shape 0] {
      line {
        lassign $shape kind layer x1 y1 x2 y2
        if {$layer eq "m2"} {
          set half [expr {[$::htree_layer(m2) getWidth] / 2}]
          lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
      }
      via {
        lassign $shape kind name x y
        foreach box [$::htree_via($name) getBoxes] {
          if {[$box getTechLayer] eq $::htree_layer(m2)} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      rect {
        if {[lindex $shape 1] eq "m2"} {
          lappend boxes [lrange $shape 2 5]
        }
      }
    }
  }
  return $boxes
}

proc htree_obstructions {keep} {
  set block [ord::get_db_block]
  set boxes [htree_metal2_boxes]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $::htree_layer(m2)
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {$keep} {
    foreach box $boxes {
      odb::dbObstruction_create $block $::htree_layer(m2) {*}$box
    }
  }
}

proc htree_begin {} {
  set ::htree_shapes {}
}

# Writes the net's shapes as special or as fixed ordinary wiring, in place of either.
proc htree_end {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set tech [[ord::get_db] getTech]
  htree_obstructions [expr {$::drawn_nets_wiring eq "special"}]
  if {$::drawn_nets_wiring eq "special"} {
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $::htree_shapes {
      switch [lindex $shape 0] {
        line {
          lassign $shape kind layer x1 y1 x2 y2
          if {$layer in $::htree_cell_layers} {
            continue
          }
          set half [expr {[$::htree_layer($layer) getWidth] / 2}]
          odb::dbSBox_create $swire $::htree_layer($layer) [expr {min($x1, $x2) - $half}] \
            [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] STRIPE
        }
        via {
          lassign $shape kind name x y
          if {[[$::htree_via($name) getBottomLayer] getName] ni {Metal1 Metal2}} {
            odb::dbSBox_create $swire $::htree_via($name) $x $y STRIPE
          }
        }
        rect {
          lassign $shape kind layer x1 y1 x2 y2
          if {$layer ni $::htree_cell_layers} {
            odb::dbSBox_create $swire $::htree_layer($layer) $x1 $y1 $x2 $y2 STRIPE
          }
        }
      }
    }
  } else {
    $net clearSpecial
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $::htree_shapes {
      switch [lindex $shape 0] {
        line {
          lassign $shape kind layer x1 y1 x2 y2
          $encoder newPath $::htree_layer($layer) FIXED
          $encoder addPoint $x1 $y1
          $encoder addPoint $x2 $y2
        }
        via {
          lassign $shape kind name x y
          $encoder newPath [$::htree_via($name) getBottomLayer] FIXED
          $encoder addPoint $x $y
          $encoder addTechVia $::htree_via($name)
        }
        rect {
          lassign $shape kind layer x1 y1 x2 y2
          set x [expr {($x1 + $x2) / 2}]
          set y [expr {($y1 + $y2) / 2}]
          $encoder newPath $::htree_layer($layer) FIXED
          $encoder addPoint $x $y
          $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        }
      }
    }
    $encoder end
    $net setWireType FIXED
  }
  $net setDoNotTouch true
}

# buffers, pins and columns
set root [$block findInst clk_htree_root]
set centre [$block findInst clk_htree_centre]
set taps [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_htree_tap_*]
set taps [lmap name $taps {$block findInst $name}]
if {$root eq "NULL" || $centre eq "NULL" || [llength $taps] == 0} {
  error "clock H-tree: the tree's buffers are missing"
}
set port_net [[$root findITerm A] getNet]
set trunk_net [[$root findITerm X] getNet]
set bar_net [[$centre findITerm X] getNet]
set port_term [lindex [$port_net getBTerms] 0]
set port_box [lindex [[lindex [$port_term getBPins] 0] getBoxes] 0]
set port_x [htree_on_grid [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [htree_on_grid [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
lassign [htree_input_point $root] root_input_x root_input_y
lassign [htree_output_finger $root $root_input_x $::htree_column_gap] trunk_x root_finger_y1 root_finger_y2
lassign [htree_input_point $centre] centre_input_x centre_input_y
lassign [htree_output_finger $centre $trunk_x $::htree_column_gap] bar_x centre_finger_y1 centre_finger_y2
set root_finger_y [htree_on_grid [expr {($root_finger_y1 + $root_finger_y2) / 2}]]
set centre_finger_y [htree_on_grid [expr {($centre_finger_y1 + $centre_finger_y2) / 2}]]
set tm2_half [expr {[$::htree_layer(tm2) getWidth] / 2}]
set pad_half 950

# clock pin to the root's input
htree_landing [$root findITerm A] $root_input_x $root_input_y
htree_begin
htree_line tm1 $port_x $port_y $port_x $root_input_y
htree_stack $root_input_x $root_input_y tm1 $port_x
htree_end $port_net
htree_clear_of_supply $::htree_layer(tm1) [list [expr {$port_x - $pad_half}] $port_y \
  [expr {$port_x + $pad_half}] [expr {$root_input_y + $pad_half}]]

# trunk: root to centre on one column
htree_landing [$centre findITerm A] $centre_input_x $centre_input_y
htree_begin
htree_stack $trunk_x $root_finger_y tm1
htree_line tm1 $trunk_x $root_finger_y $trunk_x $centre_input_y
htree_stack $centre_input_x $centre_input_y tm1 $trunk_x
htree_end $trunk_net
htree_clear_of_supply $::htree_layer(tm1) [list [expr {$trunk_x - $pad_half}] [expr {$root_finger_y - $pad_half}] \
  [expr {$trunk_x + $pad_half}] [expr {$centre_input_y + $pad_half}]]

# bar: one column from the centre, one TopMetal2 line per row of taps, and a stack
# under the column for every other load (the branch's first pad)
htree_begin
htree_stack $bar_x $centre_finger_y tm1
set column_ys [list $centre_finger_y]
set rows [dict create]
foreach iterm [$bar_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [htree_input_point $inst] x y
  htree_landing $iterm $x $y
  if {[lsearch -exact $taps $inst] >= 0} {
    htree_stack $x $y tm2
    dict lappend rows $y $x
  } else {
    htree_stack $x $y tm1 $bar_x
    lappend column_ys $y
  }
}
dict for {y xs} $rows {
  set x1 [tcl::mathfunc::min $bar_x {*}$xs]
  set x2 [tcl::mathfunc::max $bar_x {*}$xs]
  htree_line tm2 $x1 $y $x2 $y
  htree_via TopVia2EWNS $bar_x $y
  htree_clear_of_supply $::htree_layer(tm2) [list [expr {$x1 - $pad_half}] [expr {$y - $tm2_half}] \
    [expr {$x2 + $pad_half}] [expr {$y + $tm2_half}]]
  foreach x $xs {
    htree_clear_of_supply $::htree_layer(tm1) [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] \
      [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
  }
  lappend column_ys $y
}
set column_y1 [tcl::mathfunc::min {*}$column_ys]
set column_y2 [tcl::mathfunc::max {*}$column_ys]
htree_line tm1 $bar_x $column_y1 $bar_x $column_y2
htree_end $bar_net
htree_clear_of_supply $::htree_layer(tm1) [list [expr {$bar_x - $pad_half}] [expr {$column_y1 - $pad_half}] \
  [expr {$bar_x + $pad_half}] [expr {$column_y2 + $pad_half}]]

# legs: from the tap's output finger nearest the partition's pin, on Metal2 to the pin's
# height and on Metal3 into the pin
foreach tap $taps {
  set leg_net [[$tap findITerm X] getNet]
  set pin {}
  foreach iterm [$leg_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "clock H-tree: [$tap getName] drives no partition"
  }
  set pin_box [$pin getBBox]
  set pin_x [htree_on_grid [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [htree_on_grid [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [htree_output_finger $tap $pin_x 0] finger_x finger_y1 finger_y2
  set via_y [htree_on_grid [expr {max($finger_y1 + 145, min($finger_y2 - 145, $pin_y))}]]
  set input_y [lindex [htree_input_point $tap] 1]
  if {abs($pin_y - $input_y) < 1000} {
    error "clock H-tree: [$tap getName]'s leg would cross its input stack"
  }
  htree_begin
  htree_via Via1_YY $finger_x $via_y
  htree_patch m2 $finger_x $via_y
  if {$via_y != $pin_y} {
    htree_line m2 $finger_x $via_y $finger_x $pin_y
  }
  htree_via Via2_YX $finger_x $pin_y
  htree_line m3 $finger_x $pin_y $pin_x $pin_y
  htree_end $leg_net
}
puts "Clock H-tree: drawn as $::drawn_nets_wiring wiring, TopMetal1 at x\
  [lmap x [list $port_x $trunk_x $bar_x] {ord::dbu_to_microns $x}], TopMetal2 at y\
  [lmap y [dict keys $rows] {ord::dbu_to_microns $y}]"
