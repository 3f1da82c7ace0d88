# ssc_top spine: rows and keep-outs, in place of the tap step (IHP needs no taps)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set centre [expr {0.96 * round($die_width / 2 / 0.96)}]
set spine_width $::env(TOP_SPINE_WIDTH)
set spine_west [expr {$centre - $spine_width / 2}]
set spine_east [expr {$centre + $spine_width / 2}]

# With TOP_PORT_STRIP = 1 the port stage (input register, in_ready, output register and
# their tie cells) goes into a strip of rows along the pins in the south channel, sized for
# the target utilization, and the rest of the top's logic into the block at the die centre.
proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set cell [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
  return $area
}

set target $::env(TOP_SPINE_UTILIZATION)
set row_height 3.78
set strip_north $core_south
set port_cells {}
if {[info exists ::env(TOP_PORT_STRIP)] && $::env(TOP_PORT_STRIP)} {
  foreach inst [$block getInsts] {
    if {[regexp {^u_input_stage\.(beat_data|beat_valid|in_ready)|^u_merge\.(out_data|out_valid)} [$inst getName]]} {
      lappend port_cells $inst
    }
  }
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      lappend pin_xs [ord::dbu_to_microns [[$bpin getBBox] xMin]]
    }
  }
  set strip_west [expr {0.48 * floor(([tcl::mathfunc::min {*}$pin_xs] - 40.0) / 0.48)}]
  set strip_east [expr {0.48 * ceil(([tcl::mathfunc::max {*}$pin_xs] + 40.0) / 0.48)}]
  # The port buffers come later, one sg13g2_buf_1 a pin, and share the strip.
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer_area [expr {[llength $pin_xs] * [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
  set port_area [expr {[cell_area_of $port_cells] + $buffer_area}]
  set strip_rows [expr {int(ceil($port_area / ($target * ($strip_east - $strip_west) * $row_height)))}]
  set strip_north [expr {$core_south + $strip_rows * $row_height}]
  puts [format "Port strip: %d cells, %.0f um2, %.2f to %.2f um across, %d rows" \
    [llength $port_cells] $port_area $strip_west $strip_east $strip_rows]
}

# Rows only in the spine, since every cell of the top belongs there, and in the port
# strip where there is one.
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set row_west $spine_west
  set row_east $spine_east
  if {[ord::dbu_to_microns $y] < $strip_north - 0.01} {
    set row_west [expr {min($spine_west, $strip_west)}]
    set row_east [expr {max($spine_east, $strip_east)}]
  }
  set first [expr {int(ceil(double([ord::microns_to_dbu $row_west] - $x) / $site_width))}]
  set count [expr {int(floor(double([ord::microns_to_dbu $row_east] - $x) / $site_width)) - $first}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $first * $site_width}] $y $orient HORIZONTAL $count $site_width
}

# The spine is as wide as its south half's wiring needs. Where the top's cells would fill
# less than the target utilization of it, only a block in its middle is placeable, at the
# die centre where the partitions' deal and merge pins meet, and the rest becomes corridors
# blocked for placement: one below the block for the wires between the pins and the
# block, one above it, and one on either side where the block is narrower than the spine.
# The block takes TOP_BLOCK_SHARE of the spine's width. At half of it, the top's logic
# stood in a strip 88 um wide whose own wires ran upright, and with the wires from the
# pins they overflowed the spine's Metal2 and Metal4.
set centre_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && $inst ni $port_cells} {
    lappend centre_cells $inst
  }
}
set cell_area [cell_area_of $centre_cells]
set spine_height [expr {$core_north - $strip_north}]
set needed_width [expr {$cell_area / ($target * $spine_height)}]
if {$needed_width > $spine_width} {
  error [format "the top's %.0f um2 of cells need a spine of %.2f um at %.0f%%, wider than %.2f um" \
    $cell_area $needed_width [expr {100 * $target}] $spine_width]
}

set block_width [expr {0.96 * round(max($needed_width, $spine_width * $::env(TOP_BLOCK_SHARE)) / 0.96)}]
set block_west [expr {$centre - $block_width / 2}]
set block_east [expr {$centre + $block_width / 2}]
set lower_top [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMax]]
set upper_bottom [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] yMin]]
set middle [expr {($lower_top + $upper_bottom) / 2}]
set rows_needed [expr {min(int(ceil($cell_area / ($target * $block_width * $row_height))), int($spine_height / $row_height))}]
set block_south [expr {$core_south + $row_height * round(($middle - $rows_needed * $row_height / 2 - $core_south) / $row_height)}]
set block_south [expr {min(max($block_south, $strip_north), $strip_north + $row_height * (int($spine_height / $row_height) - $rows_needed))}]
set block_north [expr {$block_south + $rows_needed * $row_height}]
set placeable [expr {$block_width * ($block_north - $block_south)}]

# The blockages are soft: global placement keeps out of them, while repair may put a
# buffer on a long wire there and the legalizer accepts it. Hard ones sent the buffers
# that repair placed midway along the corridor's wires into the block, which had no room
# for them at 58% (DPL-0036).
proc keep_out {x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
  }
}

keep_out $core_west $strip_north $spine_west $core_north
keep_out $spine_east $strip_north $core_east $core_north
keep_out $spine_west $strip_north $spine_east $block_south
keep_out $spine_west $block_north $spine_east $core_north
keep_out $spine_west $block_south $block_west $block_north
keep_out $block_east $block_south $spine_east $block_north

# Each port register stands under its own pin, in the strip row nearest to it that is
# free there. The registers stay fixed through global placement (global_place.tcl frees
# them), since the placer's region support counted the partitions into the strip's area
# (GPL-0304). The tie cells follow their registers.
proc pin_x_of_net {net} {
  foreach bterm [$net getBTerms] {
    return [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
  }
  return {}
}

# The pin on the register's D or Q net, else one on an input of the gate that drives D
proc port_pin_x {inst} {
  set data [$inst findITerm D]
  foreach iterm [list $data [$inst findITerm Q]] {
    if {[$iterm getNet] ne "NULL" && [set x [pin_x_of_net [$iterm getNet]]] ne ""} {
      return $x
    }
  }
  if {[$data getNet] eq "NULL"} {
    return {}
  }
  foreach sink [[$data getNet] getITerms] {
    if {[$sink isOutputSignal]} {
      foreach input [[$sink getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [set x [pin_x_of_net [$input getNet]]] ne ""} {
          return $x
        }
      }
    }
  }
  return {}
}

if {[llength $port_cells]} {
  set strip_rows_y {}
  set strip_rows_orient {}
  foreach row [$block getRows] {
    set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
    if {$y < $strip_north - 0.01} {
      lappend strip_rows_y $y
      lappend strip_rows_orient [$row getOrient]
    }
  }
  set registers {}
  foreach inst $port_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
      set x [port_pin_x $inst]
      if {$x eq ""} {
        set x $centre
      }
      lappend registers [list $x $inst]
    }
  }
  # one site either side, as the detailed placer pads the strip's cells
  set strip_pad 0.48
  set next_free [lrepeat [llength $strip_rows_y] [expr {$strip_west + $strip_pad}]]
  foreach entry [lsort -real -index 0 $registers] {
    lassign $entry pin_x inst
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set wanted [expr {0.48 * round(($pin_x - $width / 2) / 0.48)}]
    set best -1
    foreach free $next_free row_index [lsearch -all $next_free *] {
      set x [expr {max($free, $wanted)}]
      if {$best < 0 || abs($x - $wanted) < abs($best_x - $wanted)} {
        set best $row_index
        set best_x $x
      }
    }
    lset next_free $best [expr {$best_x + $width + 2 * $strip_pad}]
    $inst setOrient [lindex $strip_rows_orient $best]
    $inst setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu [lindex $strip_rows_y $best]]
    $inst setPlacementStatus FIRM
  }
  odb::dbIntProperty_create $block port_strip_north [ord::microns_to_dbu $strip_north]
}

set report [open $::env(REPORTS_DIR)/spine.txt w]
puts $report [format "spine width           %8.2f um" $spine_width]
puts $report [format "width at %.0f%%          %8.2f um" [expr {100 * $target}] $needed_width]
puts $report [format "placeable block       %8.2f x %.2f um, y %.2f to %.2f" $block_width \
  [expr {$block_north - $block_south}] $block_south $block_north]
puts $report [format "corridors             %8.2f south, %.2f north, %.2f each side" \
  [expr {$block_south - $core_south}] [expr {$core_north - $block_north}] [expr {($spine_width - $block_width) / 2}]]
puts $report [format "cell area             %8.0f um2" $cell_area]
puts $report [format "placeable area        %8.0f um2" $placeable]
puts $report [format "utilization           %8.1f %%" [expr {100 * $cell_area / $placeable}]]
if {[llength $port_cells]} {
  set strip_area [expr {($strip_east - $strip_west) * ($strip_north - $core_south)}]
  puts $report [format "port strip            %8.2f x %.2f um, x %.2f to %.2f" [expr {$strip_east - $strip_west}] \
    [expr {$strip_north - $core_south}] $strip_west $strip_east]
  puts $report [format "port strip cells      %8.0f um2 (%d cells), %.1f %%" $port_area [llength $port_cells] \
    [expr {100 * $port_area / $strip_area}]]
}
close $report
puts [format "Spine: %.0f um2 of cells fill %.1f%% of a block of %.2f x %.2f um" \
  $cell_area [expr {100 * $cell_area / $placeable}] $block_width [expr {$block_north - $block_south}]]
