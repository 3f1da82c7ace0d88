# Flat timing reports of ssc_top with its partitions, one mode and one corner a session

source [file join [file dirname [info script]] flat_design.tcl]

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_SDC VIEWS_OUT VIEWS_INTERFACES VIEWS_CROSSING_CHECKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
if {![file readable $::env(VIEWS_SDC)]} {
  fail "input: cannot read $::env(VIEWS_SDC)"
}
file mkdir $out

proc record {args} {
  puts [join $args "\t"]
}

proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc header {path title} {
  set stream [open $path w]
  puts $stream "# $title"
  puts $stream "# ssc_top with u_part0..3 flat, $::mode mode, $::corner corner"
  puts $stream "# libraries $::env(VIEWS_LIBS)"
  puts $stream "# netlists $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_PART_NETLIST)"
  puts $stream "# parasitics $::env(VIEWS_SPEF)"
  puts $stream "# constraints $::env(VIEWS_SDC)"
  foreach line [split $::annotation "\n"] {
    puts $stream "# $line"
  }
  puts $stream ""
  close $stream
}

proc append_line {path text} {
  set stream [open $path a]
  puts $stream $text
  close $stream
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Arrivals and the constants of case analysis must be up to date before the fanin and
# fanout searches, which do not update them.
report_checks -path_delay max -group_path_count 1 > /dev/null

# registers of each level
foreach level [concat top $partitions] {
  set clock_pins($level) {}
  set data_pins($level) {}
}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins([level_of [get_full_name $pin]]) $pin
}
set endpoint {}
foreach pin [all_registers -data_pins] {
  lappend data_pins([level_of [get_full_name $pin]]) $pin
  dict set endpoint [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set endpoint [get_full_name $port] 1
}

# worst paths
# The whole design first, five endpoints in each of the SDC's path groups, then the worst
# paths that start and end inside one level.
foreach {check side} {setup max hold min} {
  set path $out/${mode}_${corner}_$check.rpt
  header $path "worst $check paths"
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  record SECTION "$check whole design" [llength $ends]
  append_line $path "## whole design, five endpoints a path group"
  report_checks -path_delay $side -format full_clock_expanded -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 >> $path
  foreach level [concat top $partitions] {
    set ends [find_timing_paths -from $clock_pins($level) -to $data_pins($level) -path_delay $side \
                -group_path_count 2 -endpoint_path_count 1 -sort_by_slack]
    record SECTION "$check inside $level" [llength $ends]
    append_line $path "## inside $level, register to register"
    report_checks -from $clock_pins($level) -to $data_pins($level) -path_delay $side \
      -format full_clock_expanded -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $path
  }
}

# crossings
# Every pin of a partition instance belongs to one interface. An input interface is timed
# from each level that drives it, an output interface into the top; a path from one
# partition into another is reported once, at the receiving partition.
set interface_of {}
foreach {interface bases} $::env(VIEWS_INTERFACES) {
  foreach base $bases {
    dict set interface_of $base $interface
  }
}

# The constant on the top's side of a partition pin: 0 or 1 if every leaf pin on the net
# has it, X otherwise.
proc outside_value {pins} {
  set values {}
  foreach pin $pins {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {![get_property $other is_hierarchical]} {
        lappend values [sta::pin_sim_logic_value $other]
      }
    }
  }
  set values [lsort -unique $values]
  if {[llength $values] == 1 && [lindex $values 0] in {0 1}} {
    return [lindex $values 0]
  }
  return X
}

# The partition port that a path crosses, from the name of the net inside the partition.
proc crossed_port {path_end instance ports} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [level_of [get_full_name $pin]] ne $instance} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set port [string range $net [string length $instance/] end]
    if {$port in $ports} {
      return $port
    }
  }
  return -
}

set crossing_file $out/${mode}_${corner}_crossings.rpt
header $crossing_file "paths across the partition boundaries"
set checks $::env(VIEWS_CROSSING_CHECKS)
set check_side {setup max hold min}
# A crossing without a timed path is held constant, blocked by case analysis (no path
# left once constant arcs are cut), unconstrained, or removed by a false path.
proc crossing {check interface from to arguments pins instance ports live} {
  set side [dict get $::check_side $check]
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    record CROSSING $check $interface $from $to slack [format %.3f [get_property $end slack]] \
      [crossed_port $end $instance $ports] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    append_line $::crossing_file "## $interface, $from -> $to, $check"
    report_checks {*}$arguments -path_delay $side -format full_clock_expanded -group_path_count 1 \
      -digits 3 >> $::crossing_file
    return
  }
  set value [outside_value $pins]
  if {$value ne "X"} {
    set status "constant $value"
  } elseif {!$live} {
    set status "case analysis"
  } elseif {[llength [find_timing_paths {*}$arguments -path_delay $side -unconstrained]]} {
    set status unconstrained
  } else {
    set status "false path"
  }
  record CROSSING $check $interface $from $to $status - - - -
}

foreach instance $partitions {
  set groups {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set base [regsub {\[[0-9]+\]$} $port {}]
    if {$base eq "clk"} {
      continue
    }
    if {![dict exists $interface_of $base]} {
      fail "crossings: port $port of $instance is in no interface"
    }
    dict lappend groups [list [dict get $interface_of $base] [get_property $pin direction]] $pin
  }
  record SECTION "crossings of $instance" [dict size $groups]

  dict for {key pins} $groups {
    lassign $key interface direction
    set ports [lmap pin $pins {string range [get_full_name $pin] [string length $instance/] end}]
    if {$direction eq "input"} {
      # Tie cells start no path. A strap reaches the neighbour's exchange pins through
      # its mux, so they are set apart from the levels.
      set by_level {}
      set ties {}
      foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
        if {![get_property $start is_port] && [sta::pin_sim_logic_value $start] in {0 1}} {
          lappend ties $start
        } else {
          dict lappend by_level [level_of [get_full_name $start]] $start
        }
      }
      if {![dict size $by_level]} {
        set value [outside_value $pins]
        set level [expr {[llength $ties] ? [level_of [get_full_name [lindex $ties 0]]] : "top"}]
        foreach check $checks {
          record CROSSING $check $interface $level $instance \
            [expr {$value ne "X" && [llength $ties] ? "tied $value" : "undriven"}] - - - -
        }
        continue
      }
      set live {}
      foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs timing] {
        dict set live [level_of [get_full_name $start]] 1
      }
      dict for {level starts} $by_level {
        foreach check $checks {
          crossing $check $interface $level $instance [list -from $starts -through $pins] $pins $instance $ports \
            [dict exists $live $level]
        }
      }
    } else {
      # Antenna diodes on the pins end no path and are left out.
      set ends {}
      set loaded 0
      foreach end [get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
        if {![dict exists $endpoint [get_full_name $end]]} {
          continue
        }
        incr loaded
        if {[level_of [get_full_name $end]] eq "top"} {
          lappend ends $end
        }
      }
      if {!$loaded} {
        foreach check $checks {
          record CROSSING $check $interface $instance top unloaded - - - -
        }
        continue
      }
      set live 0
      foreach end [get_fanout -from $pins -flat -endpoints_only -trace_arcs timing] {
        if {[dict exists $endpoint [get_full_name $end]] && [level_of [get_full_name $end]] eq "top"} {
          set live 1
        }
      }
      if {[llength $ends]} {
        foreach check $checks {
          crossing $check $interface $instance top [list -through $pins -to $ends] $pins $instance $ports $live
        }
      }
    }
  }
}

# clock tree
# Arrivals are the late arrivals of the rising edge with the SDC's derates, counted from
# the clock edge, so they hold the delay of the clk port's driving cell.
if {$mode ne "func"} {
  puts "SESSION DONE"
  exit 0
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "clock: no arrival at [get_full_name $pin]"
  }
  return $value
}

# Each partition's tap is the partition's own load on the clk net that enters it, less the
# antenna diode on the pin.
foreach instance $partitions {
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {![string match $instance/* [get_full_name $pin]] || [get_property $pin is_hierarchical]
        || [get_property $pin direction] ne "input"} {
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    record TAP $instance [get_full_name $pin] [format %.4f [arrival $pin]]
    incr loads
  }
  if {!$loads} {
    fail "clock: no load on $instance/clk"
  }
}

foreach level [concat top $partitions] {
  set flops($level) {}
  set macros($level) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [arrival $pin]
  set level [level_of [get_full_name $pin]]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros($level) $value
  } else {
    lappend flops($level) $value
  }
}
foreach level [concat top $partitions] {
  foreach kind {flops macros} {
    set values [set ${kind}($level)]
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record REGISTERS $level $kind [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] \
      [format %.4f [tcl::mathfunc::max {*}$values]] [format %.4f $mean]
  }
}
puts "SESSION DONE"
exit 0
