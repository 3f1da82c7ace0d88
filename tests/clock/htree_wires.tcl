# H-tree wires of the routed top, layer by layer, from the database (CLOCK_DB)

# The H-tree is every net on the way from the clock pin to the partitions' clock pins,
# through buffers. Each of them must run on TopMetal1 and TopMetal2: on Metal1 to Metal5
# it may only have via stacks, with no segment longer than stack_limit. The legs, the nets
# that end on a partition's pin, reach a Metal3 pin and may have up to leg_limit of lower
# metal. Prints one row per net and layer, and HTREE PASS or HTREE FAIL; exits 1 on a
# fail or on anything that can't be read.
set stack_limit 1.0
set leg_limit 20.0
set top_layers {TopMetal1 TopMetal2}

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "MISS $text"
}

# nets from the partitions' clock pins back to the clock pin
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "HTREE FAIL: no clk port"
  exit 1
}
set port_net [$port getNet]
set tree_nets [dict create]
set blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr blocks
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
    continue
  }
  set net [$iterm getNet]
  dict set tree_nets [$net getName] leg
  set steps 0
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr steps] > 20} {
      fail "[$inst getName]'s clock pin does not lead back to the clock pin through buffers"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {![dict exists $tree_nets [$net getName]]} {
      dict set tree_nets [$net getName] trunk
    }
  }
}
if {$blocks == 0} {
  fail "no partitions in the database"
}

# Wire length per layer and longest segment, from the net's wire paths
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set junctions [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [[$decoder getLayer] getName]
        set id [$decoder getJunctionValue]
        set last [expr {[dict exists $junctions $id] ? [dict get $junctions $id] : ""}]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [ord::dbu_to_microns [expr {abs([lindex $point 0] - [lindex $last 0])
            + abs([lindex $point 1] - [lindex $last 1])}]]
          dict update lengths $layer entry {
            if {![info exists entry]} {
              set entry {0.0 0.0}
            }
            set entry [list [expr {[lindex $entry 0] + $length}] [expr {max([lindex $entry 1], $length)}]]
          }
        }
        set last $point
        dict set junctions [$decoder getJunctionId] $point
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict set junctions [$decoder getJunctionId] $last
      }
  }
  return $lengths
}

puts [format "%-28s %-6s %-10s %10s %10s" net kind layer "wire um" "longest um"]
dict for {name kind} $tree_nets {
  set net [$block findNet $name]
  set lengths [layer_lengths $net]
  if {![dict size $lengths]} {
    fail "$name has no routed wire"
    continue
  }
  set lower 0.0
  set top 0.0
  foreach layer [lsort [dict keys $lengths]] {
    lassign [dict get $lengths $layer] length longest
    puts [format "%-28s %-6s %-10s %10.2f %10.2f" $name $kind $layer $length $longest]
    if {$layer in $top_layers} {
      set top [expr {$top + $length}]
    } else {
      set lower [expr {$lower + $length}]
      if {$kind eq "trunk" && $longest > $stack_limit} {
        fail "$name has a $longest um segment on $layer, over the $stack_limit um of a via stack"
      }
    }
  }
  if {$kind eq "trunk" && $top == 0.0} {
    fail "$name has no wire on TopMetal1 or TopMetal2"
  }
  if {$kind eq "leg" && $lower > $leg_limit} {
    fail "$name has $lower um below TopMetal1, over $leg_limit um"
  }
}

if {[llength $failures]} {
  puts "HTREE FAIL: [llength $failures] misses"
  exit 1
}
puts "HTREE PASS: [dict size $tree_nets] nets, trunk nets on TopMetal1 and TopMetal2 beyond their via stacks"
