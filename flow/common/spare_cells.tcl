# Spare cell clusters for metal-only fixes, placed over the logic after global placement

set block [ord::get_db_block]
set cluster_count $::env(SPARE_CLUSTERS)
set cluster_cells $::env(SPARE_CLUSTER_CELLS)
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set tie_cell $::env(SPARE_TIE_CELL)
if {![info exists ::spare_reserved]} {
  set ::spare_reserved {}
}
set core [$block getCoreArea]
if {![info exists ::spare_region]} {
  set ::spare_region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
}
lassign [lmap value $::spare_region {ord::microns_to_dbu $value}] region_x1 region_y1 region_x2 region_y2

# rows by height, each with its spans
set ::spare_row_height 0
set ::spare_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spare_row_height [$box dy]
  dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
if {[dict size $::spare_spans] == 0} {
  error "spare cells: the block has no rows"
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_spans]]
set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
set ::spare_row_base [lindex $::spare_row_ys 0]

proc spare_on_row {x y} {
  set key [expr {$::spare_row_base + $::spare_row_height * (($y - $::spare_row_base) / $::spare_row_height)}]
  if {![dict exists $::spare_spans $key]} {
    return 0
  }
  foreach span [dict get $::spare_spans $key] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Placed logic: the centre of every cell that global placement put on a row. Where the
# caller gives a region (um), a cell outside it counts at the region's nearest point, where
# the caller will move it.
set xs {}
set ys {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $region_x1), $region_x2)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $region_y1), $region_y2)}]
  if {[spare_on_row $x $y]} {
    lappend xs $x
    lappend ys $y
  }
}
set count [llength $xs]
if {$count < $cluster_count} {
  error "spare cells: $count placed cells for $cluster_count clusters"
}

# Cluster centres: seeded one by one at the cell farthest from every centre so far, from
# the cell nearest the logic's centroid. Distances are Manhattan, as the wires of a fix run.
set mean_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
set nearest {}
set first 0
set best inf
for {set index 0} {$index < $count} {incr index} {
  set distance [expr {abs([lindex $xs $index] - $mean_x) + abs([lindex $ys $index] - $mean_y)}]
  if {$distance < $best} {
    set best $distance
    set first $index
  }
}
set centres [list [list [lindex $xs $first] [lindex $ys $first]]]
foreach x $xs y $ys {
  lappend nearest [expr {abs($x - [lindex $xs $first]) + abs($y - [lindex $ys $first])}]
}
while {[llength $centres] < $cluster_count} {
  set far 0
  set far_distance -1
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $nearest $index] > $far_distance} {
      set far_distance [lindex $nearest $index]
      set far $index
    }
  }
  set cx [lindex $xs $far]
  set cy [lindex $ys $far]
  lappend centres [list $cx $cy]
  set updated {}
  foreach x $xs y $ys distance $nearest {
    lappend updated [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  set nearest $updated
}

# Each centre then moves, round by round, with SPARE_CENTRES = minimax to the point
# nearest to the farthest of its cells: the middle of their bounding box in coordinates
# turned by 45 degrees (u = x + y, v = x - y), where a Manhattan distance is the larger
# of the two differences. The set with the nearest farthest cell is kept, since that is
# what the spare check measures. With SPARE_CENTRES = mean each centre moves to the mean
# of its cells, which leans towards dense logic. At the top, cells outside the placeable
# block count at its edge here, but the mean still serves the dense south end better.
set minimax [expr {$::env(SPARE_CENTRES) eq "minimax"}]
set best_centres $centres
set best_worst inf
for {set iteration 0} {$iteration < ($minimax ? 100 : 30)} {incr iteration} {
  set sum_x [lrepeat $cluster_count 0.0]
  set sum_y [lrepeat $cluster_count 0.0]
  set members [lrepeat $cluster_count 0]
  set u_low [lrepeat $cluster_count inf]
  set u_high [lrepeat $cluster_count -inf]
  set v_low [lrepeat $cluster_count inf]
  set v_high [lrepeat $cluster_count -inf]
  set worst 0
  foreach x $xs y $ys {
    set best inf
    set owner 0
    set cluster 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set owner $cluster
      }
      incr cluster
    }
    set worst [expr {max($worst, $best)}]
    lset sum_x $owner [expr {[lindex $sum_x $owner] + $x}]
    lset sum_y $owner [expr {[lindex $sum_y $owner] + $y}]
    lset members $owner [expr {[lindex $members $owner] + 1}]
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    lset u_low $owner [expr {min([lindex $u_low $owner], $u)}]
    lset u_high $owner [expr {max([lindex $u_high $owner], $u)}]
    lset v_low $owner [expr {min([lindex $v_low $owner], $v)}]
    lset v_high $owner [expr {max([lindex $v_high $owner], $v)}]
  }
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_centres $centres
  }
  set moved {}
  foreach centre $centres total_x $sum_x total_y $sum_y size $members \
      low $u_low high $u_high v_min $v_low v_max $v_high {
    if {$size == 0} {
      lappend moved $centre
    } elseif {$minimax} {
      set u [expr {($low + $high) / 2.0}]
      set v [expr {($v_min + $v_max) / 2.0}]
      lappend moved [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
    } else {
      lappend moved [list [expr {round($total_x / $size)}] [expr {round($total_y / $size)}]]
    }
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}
if {$minimax} {
  set centres $best_centres
  set worst $best_worst
}
puts "Spare cells: $cluster_count cluster centres over $count placed cells after $iteration rounds,\
  farthest cell [format %.1f [ord::dbu_to_microns $worst]] um from its centre"

# Obstacles: every blockage, every fixed cell and the caller's reserved boxes (um).
set ::spare_obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $::spare_reserved {
  lappend ::spare_obstacles [lmap value $box {ord::microns_to_dbu $value}]
}

# Free stretches of a row, {x1 x2 orient}, clear of the obstacles
proc spare_free {row_y} {
  set free {}
  if {![dict exists $::spare_spans $row_y]} {
    return $free
  }
  foreach span [dict get $::spare_spans $row_y] {
    lassign $span x1 x2 orient site
    set blocked {}
    foreach box $::spare_obstacles {
      lassign $box bx1 by1 bx2 by2
      if {$by1 < $row_y + $::spare_row_height && $by2 > $row_y && $bx2 > $x1 && $bx1 < $x2} {
        lappend blocked [list $bx1 $bx2]
      }
    }
    set start $x1
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval bx1 bx2
      if {$bx1 > $start} {
        lappend free [list $start $bx1 $orient]
      }
      set start [expr {max($start, $bx2)}]
    }
    if {$x2 > $start} {
      lappend free [list $start $x2 $orient]
    }
  }
  return $free
}

# The free block nearest (x, y) of rows consecutive rows, each with width dbu free at the
# same x on the sites, as {x first_row_y {orient ...}}
proc spare_block {x y rows width} {
  set best {}
  set best_cost inf
  set site $::spare_site
  foreach row_y $::spare_row_ys {
    set dy [expr {abs($row_y + $rows * $::spare_row_height / 2.0 - $y)}]
    if {$dy >= $best_cost || $dy > 40 * $::spare_row_height} {
      continue
    }
    # stretches free in every row of the block
    set common [lmap stretch [spare_free $row_y] {list [lindex $stretch 0] [lindex $stretch 1]}]
    for {set row 1} {$row < $rows} {incr row} {
      set next {}
      foreach stretch [spare_free [expr {$row_y + $row * $::spare_row_height}]] {
        lassign $stretch fx1 fx2
        foreach interval $common {
          lassign $interval cx1 cx2
          if {min($fx2, $cx2) > max($fx1, $cx1)} {
            lappend next [list [expr {max($fx1, $cx1)}] [expr {min($fx2, $cx2)}]]
          }
        }
      }
      set common $next
    }
    foreach interval $common {
      lassign $interval fx1 fx2
      set left [expr {$::spare_origin + $site * (($fx1 - $::spare_origin + $site - 1) / $site)}]
      set right [expr {$::spare_origin + $site * (($fx2 - $width - $::spare_origin) / $site)}]
      if {$right < $left} {
        continue
      }
      set want [expr {$::spare_origin + $site * round(double($x - $width / 2 - $::spare_origin) / $site)}]
      set spot [expr {min(max($want, $left), $right)}]
      set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $spot $row_y]
      }
    }
  }
  if {$best eq ""} {
    return $best
  }
  lassign $best spot row_y
  set orients {}
  for {set row 0} {$row < $rows} {incr row} {
    foreach stretch [spare_free [expr {$row_y + $row * $::spare_row_height}]] {
      if {$spot >= [lindex $stretch 0] && $spot < [lindex $stretch 1]} {
        lappend orients [lindex $stretch 2]
        break
      }
    }
  }
  list $spot $row_y $orients
}

# clock, reset and tie
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set reset_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict incr reset_loads [[$pin getNet] getName]
}
set reset_net {}
set reset_count 0
dict for {name loads} $reset_loads {
  if {$loads > $reset_count} {
    set reset_count $loads
    set reset_net $name
  }
}
if {$reset_net eq ""} {
  error "spare cells: no reset net"
}
set reset_net [$block findNet $reset_net]

# Cells of a cluster fill its rows in order of width, each cell into the row with the
# least width so far. Each cell takes a slot with the detailed placer's padding on both
# sides, since its check holds fixed cells to the padding too.
set padding 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set padding [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
}
set masters {}
foreach name [concat $tie_cell $cluster_cells] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  lappend masters [list [expr {[$master getWidth] + 2 * $padding}] $name $master]
}
set row_cells [lrepeat $cluster_rows {}]
set row_widths [lrepeat $cluster_rows 0]
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $masters]] {
  set row 0
  for {set index 1} {$index < $cluster_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lset row_cells $row [concat [lindex $row_cells $row] [list $entry]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 0]}]
}

# Clusters are numbered from the south-west, row by row of 100 um.
set order [lsort -command {apply {{a b} {
  set band_a [expr {int([lindex $a 1] / 100000)}]
  set band_b [expr {int([lindex $b 1] / 100000)}]
  expr {$band_a != $band_b ? $band_a - $band_b : [lindex $a 0] - [lindex $b 0]}
}}} $centres]

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster  centre_x  centre_y  cells"
set held {}
set cluster 0
foreach centre $order {
  lassign $centre cx cy
  set prefix [format spare_%02d $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set numbers {}
  set placed 0
  set spot [spare_block $cx $cy $cluster_rows [tcl::mathfunc::max {*}$row_widths]]
  if {$spot eq ""} {
    error "spare cells: no room for $prefix near [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]"
  }
  lassign $spot block_x first_row orients
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set x $block_x
    set row_y [expr {$first_row + $row * $::spare_row_height}]
    set orient [lindex $orients $row]
    foreach entry [lindex $row_cells $row] {
      lassign $entry cell_width name master
      set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $name {}] {}]
      if {$name eq $tie_cell} {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        [$inst findITerm L_LO] connect $tie_net
      } else {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            RESET_B { $iterm connect $reset_net }
            SCD - SCE {}
            default { $iterm connect $tie_net }
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation [expr {$x + $padding}] $row_y
      $inst setPlacementStatus FIRM
      if {[$master findMTerm CLK] eq "NULL"} {
        lappend held $inst
      }
      set box [$inst getBBox]
      lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set x [expr {$x + $cell_width}]
      incr placed
    }
  }
  lappend held $tie_net
  puts $report [format "%7s  %8.1f  %8.1f  %5d" $cluster [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] $placed]
  incr cluster
}
close $report

# Supplies first, since global_connect skips a dont_touch cell. The tree builder cannot
# connect a dont_touch flop, so only the gates and tie nets are held.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
puts "Spare cells: $cluster clusters of [llength $masters] cells, flops clocked on [$clock_net getName] and reset on [$reset_net getName]"
