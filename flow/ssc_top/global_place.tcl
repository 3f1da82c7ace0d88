# ssc_top after global placement: spare cells, scan chains 8 and 9, then the guard

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set centre [expr {0.96 * round($die_width / 2 / 0.96)}]
set spine_west [ord::microns_to_dbu [expr {$centre - $::env(TOP_SPINE_WIDTH) / 2}]]
set spine_east [ord::microns_to_dbu [expr {$centre + $::env(TOP_SPINE_WIDTH) / 2}]]

# the placeable block: the part of the spine between the corridors
set core [$block getCoreArea]
set block_south [$core yMin]
set block_north [$core yMax]
set block_west $spine_west
set block_east $spine_east
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $spine_west && [$box xMax] == $spine_east} {
    if {[$box yMin] == [$core yMin]} {
      set block_south [$box yMax]
    } elseif {[$box yMax] == [$core yMax]} {
      set block_north [$box yMin]
    }
  } elseif {[$box xMin] == $spine_west && [$box xMax] < $spine_east} {
    set block_west [$box xMax]
  } elseif {[$box xMax] == $spine_east && [$box xMin] > $spine_west} {
    set block_east [$box xMin]
  }
}

# Spare cells go over the logic in the placeable block, 40 um clear of the places where
# the clock tree step puts its centre, branch and tap buffers (clock_htree.tcl): at the
# die's middle height on the mean of the partitions' clock pins, and beside each clock pin.
set ::spare_reserved {}
set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [[$inst findITerm clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lappend pin_xs $x
    lappend ::spare_reserved [list [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
  }
}
set x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set y [ord::dbu_to_microns [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
lappend ::spare_reserved [list [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]

set ::spare_region [lmap value [list $block_west $block_south $block_east $block_north] {ord::dbu_to_microns $value}]
set common [file normalize [file join [file dirname [info script]] .. common]]
source $common/spare_cells.tcl
source $common/scan_stitch.tcl

# The stitch puts its port buffers beside the scan pins, out of the legalizer's reach;
# they move to the nearest edge of the placeable block. Cells in the port strip, where
# there is one, stay.
set strip [odb::dbIntProperty_find $block port_strip_north]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {$strip ne "NULL" && [$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst isFixed]} {
    continue
  }
  if {$strip ne "NULL" && [lindex [$inst getLocation] 1] < [$strip getValue]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $block_west), $block_east - [$box getDX])}]
  set y [expr {min(max([$box yMin], $block_south), $block_north - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
  }
}

source [file join [file dirname [info script]] scan_reset_order.tcl]
source $common/placement_guard.tcl
