# ssc_top clock H-tree: trunk buffers, the top's register branch and its padding

# This file is sourced twice in the tree step. As PRE_CTS_TCL it places the trunk and
# limits the stock clock_tree_synthesis to the register branch (CTS_ARGS), so the trunk
# is not buffered again. Sourced at the start of POST_CTS_TCL, it pads the branch, locks
# the trunk and writes the report. The trunk is estimated as TopMetal1 wire here, and
# htree_route.tcl draws it there before global routing. Each buffer stands with its input
# under the column that reaches it, so that the columns drop to the pins in plain via
# stacks.
source [file join [file dirname [info script]] htree_geometry.tcl]
set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set branch_cell sg13g2_buf_8
set pad_cell sg13g2_buf_2
set tap_gap 2.0

# The platform gives the top metals no resistance or capacitance. These per-um values
# are from the kit's extraction rules for a minimum-width line with neighbours.
set_layer_rc -layer TopMetal1 -resistance 1.1e-05 -capacitance 9.0e-05
set_layer_rc -layer TopMetal2 -resistance 7.3e-06 -capacitance 8.0e-05
set_wire_rc -clock -layer TopMetal1

# Places a buffer on the row under (x, y) um, its lower-left corner at x, snapped to
# the sites.
proc htree_place {name cell x y status {mirror 0} {input_x ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set best $row
      break
    }
  }
  if {$best eq "NULL"} {
    error "clock H-tree: no row under $name"
  }
  set site_width [[$best getSite] getWidth]
  lassign [$best getOrigin] row_x row_y
  set x [expr {$row_x + $site_width * round(double($x - $row_x) / $site_width)}]
  set x [expr {min($x, [[$best getBBox] xMax] - [$master getWidth])}]
  set inst [odb::dbInst_create $block $master $name]
  set orient [$best getOrient]
  if {$mirror} {
    set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  if {$input_x ne ""} {
    htree_align $inst $input_x
  }
  $inst setPlacementStatus $status
  if {$status eq "FIRM"} {
    htree_clear $inst
  }
  return $inst
}

# Moves a placed buffer along its row so that its input pin is centred on x (DBU), to
# the nearest site.
proc htree_align {inst x} {
  lassign [htree_input_point $inst] pin_x pin_y
  lassign [$inst getLocation] inst_x inst_y
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set shift [expr {$site_width * round(double($x - $pin_x) / $site_width)}]
  $inst setLocation [expr {$inst_x + $shift}] $inst_y
}

# The spine's corridors are blocked for placement, and the trunk buffers stand in them.
# A window is cut out of the blockage under each one, so that the placement checks
# accept it and no other cell can take the place.
proc htree_clear {inst} {
  set block [ord::get_db_block]
  set cell [$inst getBBox]
  lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} {
      continue
    }
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $bx1 $by1 $bx2 $y1] [list $bx1 $y2 $bx2 $by2] \
        [list $bx1 $y1 $x1 $y2] [list $x2 $y1 $bx2 $y2]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        set piece [odb::dbBlockage_create $block $px1 $py1 $px2 $py2]
        if {$soft} {
          $piece setSoft
        }
      }
    }
  }
}

# A net never takes the name of a buffer, since the netlist writes both into one scope.
proc htree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Joins the driver's output to a net of the load pins.
proc htree_connect {driver net loads} {
  [$driver findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Arrivals are the worst over the loaded corners: the slow corner's late arrival for max
# and the fast corner's early one for min.
proc htree_arrival {pin min_max} {
  get_property $pin arrival_${min_max}_rise
}

proc htree_stats {pins min_max} {
  set values [lmap pin $pins {htree_arrival $pin $min_max}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock-tree latency of a partition from its Liberty view of a corner (clock pin's
# max_clock_tree_path, rise).
proc htree_view_latency {corner cell pin} {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp "cell \\(\"?$cell\"?\\)" $text]} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      set start [string first "pin ($pin)" $text]
    }
    set arc [string first max_clock_tree_path $text $start]
    if {$start < 0 || $arc < 0
        || ![regexp {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE]+)"\)} [string range $text $arc end] -> value]} {
      error "clock H-tree: no clock tree latency for $cell/$pin in $path"
    }
    return $value
  }
  error "clock H-tree: no $corner view of $cell"
}

proc htree_pad_error {tap_pins register_pins latency_slow latency_fast} {
  set slow [expr {[lindex [htree_stats $register_pins max] 0]
    - [lindex [htree_stats $tap_pins max] 0] - $latency_slow}]
  set fast [expr {[lindex [htree_stats $register_pins min] 0]
    - [lindex [htree_stats $tap_pins min] 0] - $latency_fast}]
  list $slow $fast [expr {max(abs($slow), abs($fast))}]
}

# Types every net below $net through buffers as a signal.
proc htree_retype {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        $below setSigType SIGNAL
        htree_retype $below
      }
    }
  }
}

# trunk, taps and branch, ahead of the stock tree step
if {[$block findInst clk_htree_root] eq "NULL"} {
  # clock port, partitions and registers
  set clock [lindex [all_clocks] 0]
  set clock_port [lindex [get_property $clock sources] 0]
  set port_term [$block findBTerm [get_full_name $clock_port]]
  set port_net [$port_term getNet]
  set partition_terms {}
  set register_terms {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_terms $iterm
    } else {
      lappend register_terms $iterm
    }
  }
  set blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr blocks
    }
  }
  if {[llength $partition_terms] == 0 || [llength $partition_terms] != $blocks} {
    error "clock H-tree: [llength $partition_terms] partitions on [$port_net getName], of $blocks"
  }
  if {[llength $register_terms] == 0} {
    error "clock H-tree: no registers of the top on [$port_net getName]"
  }

  # geometry in um: the root under the clock pin, the centre on the partitions' clock pins'
  # centre line. It stays at the die's middle height, 31 um south of the pins' centroid,
  # since from there the trunk grew past the tree step's wire repair, which then stopped on
  # the fixed centre buffer (RSZ-3006). The south taps arrive 10 ps late for it.
  set port_box [[lindex [$port_term getBPins] 0] getBBox]
  set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set pin_xs {}
  foreach iterm $partition_terms {
    set pin [$iterm getBBox]
    lappend pin_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set die [$block getDieArea]
  set centre_x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$pin_xs]) / [llength $pin_xs]}]]
  set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set trunk_width [ord::dbu_to_microns [[[ord::get_db] findMaster $trunk_cell] getWidth]]

  # root, centre and trunk: the root's input under the clock pin, and the centre's input
  # under the root's output finger that the trunk rises from
  set root [htree_place clk_htree_root $trunk_cell [expr {$root_x - $trunk_width / 2}] \
    [expr {$core_south + 0.1}] FIRM 0 [ord::microns_to_dbu $root_x]]
  [$root findITerm A] connect $port_net
  set trunk_net [htree_net clk_htree_trunk]
  set trunk_x [lindex [htree_output_finger $root [lindex [htree_input_point $root] 0] $::htree_column_gap] 0]
  set centre [htree_place clk_htree_centre $trunk_cell [expr {$centre_x - $trunk_width / 2}] \
    $centre_y PLACED 0 $trunk_x]
  htree_connect $root $trunk_net [list [$centre findITerm A]]
  set bar_net [htree_net clk_htree_bar]
  [$centre findITerm X] connect $bar_net

  # taps, each in the spine beside its partition's clock pin, with the input at the end
  # nearer the partition, clear of the spine's TopMetal1 straps
  set tap_nets {}
  foreach iterm $partition_terms {
    set partition [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set edge [$partition getBBox]
    if {$pin_x < $centre_x} {
      set x [expr {[ord::dbu_to_microns [$edge xMax]] + $tap_gap}]
    } else {
      set x [expr {[ord::dbu_to_microns [$edge xMin]] - $tap_gap - $trunk_width}]
    }
    set name [$partition getName]
    set row_y [htree_tap_row $trunk_cell [ord::microns_to_dbu $pin_y]]
    set tap [htree_place clk_htree_tap_$name $trunk_cell $x [expr {$row_y + 0.1}] FIRM \
      [expr {$pin_x < $centre_x}]]
    [$tap findITerm A] connect $bar_net
    set tap_net [htree_net clk_htree_leg_$name]
    htree_connect $tap $tap_net [list $iterm]
    lappend tap_nets $tap_net
  }

  # register branch from the centre
  set branch [htree_place clk_htree_branch $branch_cell [expr {$centre_x + $trunk_width}] \
    $centre_y PLACED]
  [$branch findITerm A] connect $bar_net
  set branch_net [htree_net clk_htree_branch_out]
  htree_connect $branch $branch_net $register_terms
  if {[llength [$port_net getITerms]] != 1} {
    error "clock H-tree: [$port_net getName] still has loads besides the root buffer"
  }

  global_connect
  foreach inst [list $root $centre {*}[lmap net $tap_nets {[$net getFirstOutput] getInst}]] {
    $inst setDoNotTouch true
  }

  # IHP's fanout limit of 8 binds the clock tree too, at the leaves and at the root. With
  # obstruction awareness the tree builder spread the branch over the blocked corridors,
  # the die's full height, with 12 levels that could not be legalized.
  set branch_args [list -clk_nets [$branch_net getName] -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
    -root_buf $branch_cell -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 100 -no_obstruction_aware \
    -repair_clock_nets]
  set ::env(CTS_ARGS) $branch_args
  return
}

# padding and report, after the stock tree step
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_net [$block findNet clk_htree_trunk]
set bar_net [$block findNet clk_htree_bar]
set port_net [[[$block findInst clk_htree_root] findITerm A] getNet]
set tap_nets {}
set partition_terms {}
foreach net [$block getNets] {
  if {[string match clk_htree_leg_* [$net getName]]} {
    lappend tap_nets $net
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_terms $iterm
      }
    }
  }
}
if {[llength $partition_terms] != 4} {
  error "clock H-tree: [llength $partition_terms] partitions on the taps, expected 4"
}

set partition_cell [[[lindex $partition_terms 0] getInst] getMaster]
set partition_pin [[[lindex $partition_terms 0] getMTerm] getName]
set view_slow [htree_view_latency slow [$partition_cell getName] $partition_pin]
set view_fast [htree_view_latency fast [$partition_cell getName] $partition_pin]

# The views fold the partition's tree into their arcs and give no mean register arrival,
# so the file that the partition's views come with gives it at the slow corner, and the
# fast one is scaled by the views' ratio.
set latency_file $::env(TOP_PART_CLOCK_LATENCY_FILE)
if {![file exists $latency_file]} {
  error "clock H-tree: no partition clock latency in $latency_file"
}
set latency_file_channel [open $latency_file]
set latency_slow [string trim [read $latency_file_channel]]
close $latency_file_channel
if {![string is double -strict $latency_slow] || $latency_slow <= 0.5} {
  error "clock H-tree: unusable partition clock latency '$latency_slow' in $latency_file"
}
set latency_fast [expr {$latency_slow * $view_fast / $view_slow}]

# Only the port's net, the trunk and the bar are estimated as top-metal wire. The nets of
# the branch below the bar are typed as signals for that. The global router types every
# clock net again, so its clock layers still take the branch's upper nets and the padding.
set branch_top [[[$block findInst clk_htree_branch] findITerm X] getNet]
$branch_top setSigType SIGNAL
htree_retype $branch_top
estimate_parasitics -placement

set tap_pins [lmap iterm $partition_terms {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

# Padding of the branch to the partitions' mean register arrival. Each buffer adds more
# at the slow corner than at the fast one, so we stop at the count that leaves the
# smaller of the two corners' errors.
set branch [$block findInst clk_htree_branch]
set branch_input [$branch findITerm A]
lassign [$branch getLocation] pad_x pad_y
set pad_location [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y]]
set error [htree_pad_error $tap_pins $register_pins $latency_slow $latency_fast]
set pads 0
while {$pads < 40} {
  set upstream [$branch_input getNet]
  insert_buffer -buffer_cell $pad_cell -load_pins [list clk_htree_branch/A] \
    -location $pad_location -buffer_name clk_htree_pad_$pads -net_name clk_htree_pad_$pads
  set pad_net [$branch_input getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  $pad_net setSigType SIGNAL
  detailed_placement
  estimate_parasitics -placement
  set before $error
  set error [htree_pad_error $tap_pins $register_pins $latency_slow $latency_fast]
  incr pads
  if {[lindex $error 2] > [lindex $before 2]} {
    $branch_input disconnect
    $branch_input connect $upstream
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    estimate_parasitics -placement
    set error $before
    incr pads -1
    break
  }
}
global_connect

# The centre and each load of the bar besides the taps (the first pad) stand with their
# inputs under the columns that reach them, where htree_route.tcl will drop its stacks.
set root [$block findInst clk_htree_root]
set centre [$block findInst clk_htree_centre]
set trunk_x [lindex [htree_output_finger $root [lindex [htree_input_point $root] 0] $::htree_column_gap] 0]
htree_align $centre $trunk_x
set bar_x [lindex [htree_output_finger $centre $trunk_x $::htree_column_gap] 0]
foreach iterm [$bar_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match clk_htree_tap_* [$inst getName]]} {
    htree_align $inst $bar_x
    $inst setPlacementStatus FIRM
  }
}
$centre setPlacementStatus FIRM
detailed_placement

# Trunk buffers and nets stay as built through repair and routing.
foreach inst [$block getInsts] {
  if {[string match clk_htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch true
  }
}
foreach net [concat [list $port_net $trunk_net $bar_net] $tap_nets] {
  $net setDoNotTouch true
}
# The trunk and bar keep the layers' own width and spacing. A rule of double width and
# spacing takes all three TopMetal1 tracks of a 7.2 um gcell, and the global router then
# overflowed along the whole trunk.

# report
set report_path [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] clock_htree.txt]
set report [open $report_path w]
foreach {corner min_max latency} [list slow max $latency_slow fast min $latency_fast] {
  set taps [lmap iterm $partition_terms pin $tap_pins {
    format "%s %.3f" [[$iterm getInst] getName] [htree_arrival $pin $min_max]
  }]
  lassign [htree_stats $tap_pins $min_max] tap_mean tap_min tap_max
  lassign [htree_stats $register_pins $min_max] register_mean register_min register_max
  puts $report [format "%-5s taps             %s ns" $corner [join $taps ", "]]
  puts $report [format "%-5s tap spread       %.3f ns" $corner [expr {$tap_max - $tap_min}]]
  puts $report [format "%-5s partition regs   %.3f ns mean (%.3f of partition tree)" $corner \
    [expr {$tap_mean + $latency}] $latency]
  puts $report [format "%-5s top regs         %.3f ns mean, %.3f to %.3f" $corner \
    $register_mean $register_min $register_max]
  puts $report [format "%-5s top reg skew     %.3f ns" $corner [expr {$register_max - $register_min}]]
  puts $report [format "%-5s insertion        %.3f ns at most" $corner \
    [expr {max($tap_max + $latency, $register_max)}]]
}
puts $report [format "padding          %d x %s" $pads $pad_cell]
close $report
puts "Clock H-tree: [llength $register_pins] registers, $pads pad buffers, report in $report_path"
