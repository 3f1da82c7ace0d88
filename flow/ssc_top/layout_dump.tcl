# Outline of ssc_top for its pictures, one rectangle a line in um, from LAYOUT_ODB to
# LAYOUT_BOXES. LAYOUT_PART_ODB adds the partitions' names and macros and the clock H-tree.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line {out kind box {name ""}} {
  set values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
  puts $out [string trimright [format "%s %.3f %.3f %.3f %.3f %s" $kind {*}$values $name]]
}

# Fill, antenna diodes and taps are left out, since they would cover the rows.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

box_line $out die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box_line $out keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out partition [$inst getBBox]
  } elseif {[$master getType] ni $physical_types} {
    box_line $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}

if {[info exists ::env(LAYOUT_PART_ODB)] && $::env(LAYOUT_PART_ODB) ne ""} {
  # partition names and macros
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db $::env(LAYOUT_PART_ODB)
  set part_block [[$part_db getChip] getBlock]
  set part_die [$part_block getDieArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    box_line $out label [$inst getBBox] [$inst getName]
    if {[$master getName] ne [$part_block getName]} {
      error "layout dump: [$inst getName] is a [$master getName], the database is [$part_block getName]"
    }
    if {[$master getWidth] != [$part_die dx] || [$master getHeight] != [$part_die dy]} {
      error "layout dump: [$master getName] differs in size from its database's die"
    }

    # The macros are placed by the instance's orientation and origin. The Tcl binding of
    # dbTransform::apply takes no Rect, so the transform is written out here.
    lassign [[$inst getTransform] getOffset] offset_x offset_y
    set orient [$inst getOrient]
    foreach macro [$part_block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      set x1 [expr {[$box xMin] - [$part_die xMin]}]
      set y1 [expr {[$box yMin] - [$part_die yMin]}]
      set x2 [expr {[$box xMax] - [$part_die xMin]}]
      set y2 [expr {[$box yMax] - [$part_die yMin]}]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2}
        MY {lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2}
        R180 {
          lassign [list [expr {-$x2}] [expr {-$x1}] [expr {-$y2}] [expr {-$y1}]] x1 x2 y1 y2
        }
        default {error "layout dump: [$inst getName] has orientation $orient"}
      }
      set placed [odb::new_Rect [expr {$x1 + $offset_x}] [expr {$y1 + $offset_y}] \
        [expr {$x2 + $offset_x}] [expr {$y2 + $offset_y}]]
      box_line $out macro $placed [$macro getName]
    }
  }

  # clock H-tree: its buffers, its nets and the clock port's net up to the root
  set htree_nets {}
  foreach inst [$block getInsts] {
    if {[string match clk_htree_* [$inst getName]]} {
      box_line $out clock_buffer [$inst getBBox] [$inst getName]
    }
  }
  set root [$block findInst clk_htree_root]
  if {$root ne "NULL"} {
    set port_net [[$root findITerm A] getNet]
    lappend htree_nets $port_net
    foreach bterm [$port_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        box_line $out clock_pin [$bpin getBBox] [$bterm getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_htree_* [$net getName]]} {
      lappend htree_nets $net
    }
  }
  foreach net $htree_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          box_line $out clock_wire $shape [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
close $out
