# Reset distribution tree, built before repair_design at both levels (PRE_RESIZE_TCL)

source [file join [file dirname [info script]] reset_settings.tcl]
set ::reset_group_size 8
set ::reset_level_cells {sg13g2_buf_4 sg13g2_buf_8}
set ::reset_leg_cell sg13g2_buf_8
set ::reset_root_cell sg13g2_buf_16
set ::reset_cluster_gap 100.0
set ::reset_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Wire longer than this between two tree pins gets a repeater. At the flow's signal RC
# (2.07 ohm and 0.173 fF per um) 500 um adds about 0.1 ns of slew behind a buf_8.
set ::reset_repeater_spacing 500.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_tree_is_buffer {inst} {
  string match {sg13g2_buf_[0-9]*} [[$inst getMaster] getName]
}

proc reset_tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Buffers below a net and the pins that they finally reach
proc reset_tree_walk {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[reset_tree_is_buffer $inst]} {
      lappend buffers [$inst getName]
      reset_tree_walk [[$inst findITerm X] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

# Timing pins of db pins, found through their nets, because the flops' names hold
# characters that the pin patterns of get_pins would read.
proc reset_tree_sta_pins {iterms} {
  set pins {}
  set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
  foreach name $nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      dict set pins [sta::sta_to_db_pin $pin] $pin
    }
  }
  lmap iterm $iterms {dict get $pins $iterm}
}

proc reset_tree_worst_slew {iterms} {
  set worst 0.0
  foreach pin [reset_tree_sta_pins $iterms] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Splits load points ({pin x y}) at the median of the longer side until every group has
# at most size members. The split follows whole groups, so the groups come out full. A
# gap wider than reset_cluster_gap along that side is cut instead, because a group that
# spans it puts its buffer halfway between two far clusters.
proc reset_tree_split {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]

  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($count * ($groups / 2)) / $groups}]
  set widest 0.0
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_index $index
    }
  }
  if {$widest > $::reset_cluster_gap} {
    set cut $widest_index
  }
  concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [reset_tree_split [lrange $sorted $cut end] $size]
}

# Nearest point on a row that lies on no macro and no hard blockage, in um
proc reset_tree_spot {x y} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best {}
  set best_distance inf
  foreach row $::reset_rows {
    lassign $row x1 y1 x2 y2
    set candidates [list [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]]
    lassign [lindex $candidates 0] cx cy
    foreach box $::reset_obstacles {
      lassign $box bx1 by1 bx2 by2
      if {$cx >= $bx1 && $cx <= $bx2 && $cy >= $by1 && $cy <= $by2} {
        set candidates [list [list [expr {$bx1 - 1}] $cy] [list [expr {$bx2 + 1}] $cy]]
        break
      }
    }
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {$cx < $x1 || $cx > $x2} {
        continue
      }
      set blocked 0
      foreach box $::reset_obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$cx >= $bx1 && $cx <= $bx2 && $cy >= $by1 && $cy <= $by2} {
          set blocked 1
          break
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && $distance < $best_distance} {
        set best_distance $distance
        set best [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      }
    }
  }
  if {$best eq ""} {
    error "reset tree: no free row near $x $y"
  }
  return $best
}

proc reset_tree_buffer {cell loads x y name} {
  set pins [reset_tree_sta_pins $loads]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [reset_tree_spot $x $y] \
    -buffer_name $name -net_name ${name}_out]
  if {$buffer eq "" || $buffer eq "NULL"} {
    error "reset tree: $name was not inserted"
  }

  # insert_buffer adds a count to both names, so they are set again.
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename $name
  [[$inst findITerm X] getNet] rename ${name}_out
  lappend ::reset_buffers $name
  return [$inst findITerm A]
}

# One level of the tree over load points; returns the new buffers' inputs as points. A
# lone branch above the leaves is passed up as it is.
proc reset_tree_level {points cell level} {
  set inputs {}
  set index 0
  foreach group [reset_tree_split $points $::reset_group_size] {
    if {[llength $group] == 1 && $level > 1} {
      lappend inputs [lindex $group 0]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $group {
      set x [expr {$x + [lindex $point 1] / [llength $group]}]
      set y [expr {$y + [lindex $point 2] / [llength $group]}]
    }
    set input [reset_tree_buffer $cell [lmap point $group {lindex $point 0}] $x $y \
      reset_tree_level${level}_$index]
    lappend inputs [concat [list $input] [reset_tree_location $input]]
    incr index
  }
  return $inputs
}

# Repeaters from a load back towards the root, every reset_repeater_spacing um. The path
# runs across first and then along, which keeps the top's legs inside the spine. A leg
# that starts at the load (start 0) has its first buffer next to the pin.
proc reset_tree_leg {point root_x root_y start name} {
  lassign $point load x y
  set dx [expr {$root_x - $x}]
  set dy [expr {$root_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set spacing $::reset_repeater_spacing
  for {set step $start} {1} {incr step} {
    set along [expr {$step * $spacing}]
    set across [expr {min($along, abs($dx))}]
    set bx [expr {$x + ($dx < 0 ? -$across : $across)}]
    set by [expr {$y + ($dy < 0 ? -1 : 1) * ($along - $across)}]
    set load [reset_tree_buffer $::reset_leg_cell [list $load] $bx $by ${name}_$step]
    if {$length - $along <= $spacing} {
      break
    }
  }
  concat [list $load] [reset_tree_location $load]
}

# rows and obstacles for the buffer spots
# Rows are cut 12 um short, so that a buf_16 at a row's end still fits on it.
set ::reset_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::reset_rows [list [$box xMin] [$box yMin] [expr {[$box xMax] - 12 * $dbu}] [$box yMax]]
}
set ::reset_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::reset_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::reset_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# reset net
# A level with hardened blocks takes the net that reaches their rst_n pins through
# buffers only, and that net must be driven by the synchronizer's mux. A block level takes
# the net behind the rst_n port's input buffer.
set block_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm rst_n]
    if {$iterm ne "NULL"} {
      lappend block_pins $iterm
    }
  }
}
if {[llength $block_pins] > 0} {
  set drivers {}
  foreach iterm $block_pins {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![reset_tree_is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $driver eq "NULL"} {
      error "reset tree: no driver behind [[$iterm getInst] getName]/rst_n"
    }
    lappend drivers [$net getName]
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 1} {
    error "reset tree: the blocks' rst_n pins have [llength $drivers] drivers ($drivers)"
  }
  set reset_net [$block findNet [lindex $drivers 0]]
  set driver [$reset_net getFirstOutput]
  if {![string match *mux2* [[[$driver getInst] getMaster] getName]]} {
    error "reset tree: [$reset_net getName] is driven by [[$driver getInst] getName], not the synchronizer's mux"
  }
} else {
  set port [$block findBTerm rst_n]
  if {$port eq "NULL"} {
    error "reset tree: no rst_n port"
  }
  set reset_net [$port getNet]
  set loads [$reset_net getITerms]
  if {[llength $loads] != 1 || ![reset_tree_is_buffer [[lindex $loads 0] getInst]]} {
    error "reset tree: rst_n has no input buffer"
  }
  set driver [[[lindex $loads 0] getInst] findITerm X]
  set reset_net [$driver getNet]
}
set reset_net_name [$reset_net getName]
puts "Reset tree: net $reset_net_name, driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"

# placement's buffers off the net
estimate_parasitics -placement
set placed_buffers {}
set sinks {}
reset_tree_walk $reset_net placed_buffers sinks
if {[llength $sinks] == 0} {
  error "reset tree: $reset_net_name reaches no sinks"
}
set slew_before [reset_tree_worst_slew $sinks]
set removed_area 0.0
foreach name $placed_buffers {
  set master [[$block findInst $name] getMaster]
  set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# remove_buffers strips every buffer in the design, the clock's too, when its argument
# matches no instance, so the list is checked against the walk first.
if {[llength $placed_buffers] > 0} {
  set placed_cells [get_cells -quiet $placed_buffers]
  if {[llength $placed_cells] != [llength $placed_buffers]} {
    error "reset tree: [llength $placed_cells] of [llength $placed_buffers] placement buffers found"
  }
  remove_buffers {*}$placed_cells
}
set reset_net [$block findNet $reset_net_name]
set loose 0
foreach iterm $sinks {
  if {[$iterm getNet] ne $reset_net} {
    incr loose
  }
}
if {$loose} {
  error "reset tree: $loose sinks are not on $reset_net_name after removing [llength $placed_buffers] buffers"
}
puts "Reset tree: [llength $sinks] sinks, [llength $placed_buffers] placement buffers removed"

# sinks and legs
set ::reset_buffers {}
lassign [reset_tree_location $driver] root_x root_y
set points {}
set legs {}
foreach iterm $sinks {
  set point [concat [list $iterm] [reset_tree_location $iterm]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend legs $point
  } else {
    lappend points $point
  }
}

# flop levels
set level 1
while {[llength $points] + [llength $legs] > $::reset_group_size} {
  set cell [lindex $::reset_level_cells [expr {min($level, [llength $::reset_level_cells]) - 1}]]
  set before [llength $points]
  set points [reset_tree_level $points $cell $level]
  if {[llength $points] >= $before} {
    error "reset tree: level $level leaves $before loads as they were"
  }
  incr level
}

# Each block's rst_n gets a leg of its own with its first buffer at the pin, and long
# wires from the root to a flop branch get repeaters.
set top_loads {}
foreach point $legs {
  set inst_name [[[lindex $point 0] getInst] getName]
  lappend top_loads [reset_tree_leg $point $root_x $root_y 0 reset_tree_leg_$inst_name]
}
set index 0
foreach point $points {
  lassign $point load x y
  if {abs($x - $root_x) + abs($y - $root_y) > $::reset_repeater_spacing} {
    set point [reset_tree_leg $point $root_x $root_y 1 reset_tree_repeater_$index]
    incr index
  }
  lappend top_loads $point
}
if {[llength $top_loads] > $::reset_group_size} {
  error "reset tree: [llength $top_loads] loads at the root"
}

# The driver (an input buf_1 or the mux2_1) takes one load, the root buffer beside it.
reset_tree_buffer $::reset_root_cell [lmap point $top_loads {lindex $point 0}] $root_x $root_y reset_tree_root

# sizing
# A buffer whose output pins miss the target is upsized one step and the tree timed again.
# The tree is not marked dont_touch. repair_design and the repairs after the clock tree
# may still size or buffer it, and the clock report counts what is on the net at the end.
set tree_insts [lmap name $::reset_buffers {$block findInst $name}]
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set upsized 0
  foreach inst $tree_insts {
    set out [[$inst findITerm X] getNet]
    set pins {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {[reset_tree_worst_slew $pins] <= $reset_slew_target} {
      continue
    }
    set size [lsearch $::reset_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $::reset_sizes] - 1} {
      replace_cell [$inst getName] [lindex $::reset_sizes [expr {$size + 1}]]
      incr upsized
    }
  }
  if {!$upsized} {
    break
  }
}
estimate_parasitics -placement

# figures
set tree_pins {}
foreach inst $tree_insts {
  lappend tree_pins [$inst findITerm A]
}
set slew_sinks [reset_tree_worst_slew $sinks]
set slew_tree [reset_tree_worst_slew $tree_pins]
set fanout 0
set added_area 0.0
set cells [dict create]
foreach inst $tree_insts {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  regexp {^reset_tree_(level[0-9]+|leg|repeater|root)} [$inst getName] -> group
  dict lappend cells $group [$master getName]
  set out [[$inst findITerm X] getNet]
  set fanout [expr {max($fanout, [llength [$out getITerms]] - 1)}]
}
set root_loads [llength [$reset_net getITerms]]
set fanout [expr {max($fanout, $root_loads - 1)}]

set lines {}
lappend lines "Reset tree of $::env(DESIGN_NAME) on $reset_net_name"
lappend lines [format "%-28s %s" "driver" "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"]
lappend lines [format "%-28s %d" "sinks" [llength $sinks]]
lappend lines [format "%-28s %d" "block rst_n pins" [llength $legs]]
lappend lines [format "%-28s %d" "placement buffers removed" [llength $placed_buffers]]
lappend lines [format "%-28s %.1f" "removed area (um2)" $removed_area]
lappend lines [format "%-28s %d" "flop levels" [expr {$level - 1}]]
dict for {group names} $cells {
  set counts {}
  foreach name [lsort -unique $names] {
    lappend counts "[llength [lsearch -all $names $name]] $name"
  }
  lappend lines [format "%-28s %s" "buffers, $group" [join $counts ", "]]
}
lappend lines [format "%-28s %d" "buffers added" [llength $tree_insts]]
lappend lines [format "%-28s %.1f" "added area (um2)" $added_area]
lappend lines [format "%-28s %d" "largest fanout" $fanout]
lappend lines [format "%-28s %.3f" "worst sink slew before (ns)" $slew_before]
lappend lines [format "%-28s %.3f" "worst sink slew (ns)" $slew_sinks]
lappend lines [format "%-28s %.3f" "worst tree pin slew (ns)" $slew_tree]
lappend lines [format "%-28s %.3f" "slew target (ns)" $reset_slew_target]
set report [open $::env(REPORTS_DIR)/reset_tree.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {$fanout > $::reset_group_size} {
  error "reset tree: a tree net has $fanout loads"
}
if {max($slew_sinks, $slew_tree) > $reset_slew_target} {
  error [format "reset tree: worst slew %.3f ns over the target of %.3f ns" [expr {max($slew_sinks, $slew_tree)}] $reset_slew_target]
}
