# ssc_top before global routing: layers, and diodes at every partition boundary

source [file join [file dirname [info script]] .. common fastroute.tcl]

# The H-tree is drawn on the top metals at the end of this step. The top's own register
# branch is left to the router below them, on the layers of its leaf nets.
set_routing_layers -clock Metal2-Metal5
set block [ord::get_db_block]

# The partition's abstract has no antenna figures, so the router's repair does not see a
# top wire that ends on a gate inside a partition, nor the partition's own wire that ends
# on a top gate. A diode goes beside each partition input pin and beside each top gate
# that a partition output drives.
# The pins lie along the spine's edges, where the corridors are blocked for placement.
# Global placement is done, so the blockages are lifted, and the legalizer may put the
# diodes beside the pins.
# With a port strip, the corridor between the strip and the centre block carries the
# long wires of the deal, the merge and the pins. Its lower upright layer is reserved, so
# that these wires climb to Metal4 and above before they reach either region. Metal3 stays
# free, because the partitions' pins along the corridor are reached across it (run T12).
set strip [odb::dbIntProperty_find $block port_strip_north]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$strip ne "NULL" && [$box getDX] < [$die dx] / 4 && [$box yMax] <= [$die dy] / 2
      && [$box yMin] >= [$strip getValue]} {
    set corridor [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    set_global_routing_region_adjustment $corridor -layer Metal2 -adjustment 0.9
    puts "Corridor $corridor: Metal2 reserved"
  }
  odb::dbBlockage_destroy $blockage
}

# With a port strip the top's register branch runs the corridor's length, and the router
# spent its rounds on the double-spacing rule of the branch's upper nets (300 tracks'
# worth of demand in one gcell, GRT-0273 in T12). The rule is taken off there.
if {$strip ne "NULL"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

set count 0
proc boundary_diode {name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set tag [regsub -all {\W} "[$part getName]_[$mterm getName]" _]
    if {[$mterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      boundary_diode "part_diode_$tag" $net [$box xMin] [$box yMin]
      incr count
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        boundary_diode "part_diode_${tag}_[incr count]" $net $x $y
      }
    }
  }
}
puts "Partition boundary diodes: $count"

global_connect
detailed_placement
check_placement

# the H-tree on TopMetal1 and TopMetal2, once nothing moves any more
set ::drawn_nets_wiring special
source [file join [file dirname [info script]] htree_route.tcl]
