# Flat timing of ssc_top with its four partitions, one mode and one corner a session
#
# Run by tests/flat/run.py from the repository root, with FLAT_MODE, FLAT_CORNER,
# FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_SPEF and FLAT_LIBS. FLAT_PARASITICS_ONLY=1
# ends the session after the parasitics are judged.

set partitions {u_part0 u_part1 u_part2 u_part3}
set insertion_limit 5.1
set tap_spread_limit 0.150
set skew_limit 0.8

proc item {passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $::env(FLAT_MODE) $::env(FLAT_CORNER) $text"
}

proc stop {text} {
  item 0 $text
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s %s %.4f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $name $value]
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_SPEF FLAT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc constraints/ssc_top/$mode.sdc
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) \
                $::env(FLAT_SPEF) $sdc] {
  if {![file readable $path]} {
    stop "input: cannot read $path"
  }
}
sta::set_thread_count 4

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design ssc_top]} {
  stop "link: ssc_top does not link"
}
foreach instance $partitions {
  set cells [get_cells -quiet $instance]
  if {[llength $cells] != 1 || [get_property $cells ref_name] ne "ssc_part"} {
    stop "link: $instance is not an instance of ssc_part"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    stop "link: $instance has no cells; the partition netlist did not link into it"
  }
}

# parasitics
# The SPEF holds both levels with every net that crosses a partition pin joined into one
# (flow/views/join_spef.py). Read level by level with read_spef -path, OpenSTA keeps only
# the top's piece of such a net and times it with no wire at all.
source flow/views/annotation.tcl
sta::redirect_string_begin
read_spef $::env(FLAT_SPEF)
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^(Warning|Error).*} $spef_log]
if {$spef_warnings} {
  regexp -line {^(Warning|Error).*} $spef_log first
  item 0 "parasitics: $spef_warnings warnings from read_spef, first: $first"
} else {
  item 1 "parasitics: the flat SPEF read without a warning"
}
if {[catch {parasitic_gaps} gaps]} {
  item 0 "parasitics: $gaps"
} else {
  foreach line [dict get $gaps summary] {
    puts "note: $mode $corner $line"
  }
  lassign [parasitic_gaps_text $gaps] passed text
  item $passed "parasitics: $text"
  foreach entry [concat [dict get $gaps partial] [dict get $gaps loaded]] {
    puts "parasitics gap: $entry"
  }
}
if {[info exists ::env(FLAT_PARASITICS_ONLY)] && $::env(FLAT_PARASITICS_ONLY) eq "1"} {
  puts "SESSION DONE"
  exit 0
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# slack
# Setup is judged at the slow corner only, hold at both.
proc slack_item {check side} {
  set worst [worst_slack $side]
  set count [sta::endpoint_violation_count [string trimleft $side -]]
  set ends [find_timing_paths -path_delay [string trimleft $side -] -group_path_count 1 -sort_by_slack]
  if {$worst eq "" || [llength $ends] == 0} {
    item 0 "$check: no timed path"
    return
  }
  set end [lindex $ends 0]
  set where "[get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
  item [expr {$worst >= 0}] [format "%s: worst slack %.3f ns, %d endpoints negative, worst at %s" \
    $check $worst $count $where]
  figure ${check}_slack_ns $worst

  # where the negative endpoints start: a port of the block, or a register
  if {$worst < 0} {
    set from_ports 0
    set from_registers 0
    set shown 0
    foreach path [find_timing_paths -path_delay [string trimleft $side -] -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        incr from_ports
      } else {
        incr from_registers
      }
      if {$shown < 5} {
        puts [format "note: %s %s %s %.3f ns at %s from %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name $start]]
        incr shown
      }
    }
    puts "note: $::env(FLAT_MODE) $::env(FLAT_CORNER) $check misses start at $from_ports ports and $from_registers registers"
  }
}
if {$corner eq "slow"} {
  slack_item setup -max
}
slack_item hold -min

# clock figures, in the functional mode
if {$mode ne "func"} {
  puts "SESSION DONE"
  exit 0
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set unclocked 0
set all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_* $cell]} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  lappend all $value
  lappend by_level($level) $value
}
if {[llength $all] == 0} {
  stop "clock: no flip-flop clock pin found"
}
item [expr {$unclocked == 0}] "clock: [llength $all] flip-flops clocked, $unclocked without a clock arrival"
foreach level [concat top $partitions] {
  if {![info exists by_level($level)]} {
    stop "clock: no flip-flop found in $level"
  }
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Each partition's tap is where the top's clock enters it: the partition's own loads on
# the clk net that crosses its boundary.
set taps {}
foreach instance $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set value [arrival $pin]
      if {$value ne ""} {
        lappend loads $value
      }
    }
  }
  if {![llength $loads]} {
    stop "clock: no clocked load on $instance/clk"
  }
  set tap($instance) [tcl::mathfunc::max {*}$loads]
  lappend taps $tap($instance)
  puts [format "note: %s %s tap %s at %.3f ns (%d loads)" $mode $corner $instance $tap($instance) [llength $loads]]
}

set insertion [tcl::mathfunc::max {*}$all]
set tap_spread [spread $taps]
set skew [spread $all]
item [expr {$insertion <= $insertion_limit}] [format "insertion delay: %.3f ns (at most %.1f)" $insertion $insertion_limit]
item [expr {$tap_spread <= $tap_spread_limit}] [format "tap arrival spread: %.0f ps (at most %.0f)" \
  [expr {1000 * $tap_spread}] [expr {1000 * $tap_spread_limit}]]
item [expr {$skew <= $skew_limit}] [format "skew over all flip-flops: %.3f ns (at most %.1f)" $skew $skew_limit]
figure insertion_ns $insertion
figure tap_spread_ns $tap_spread
figure skew_ns $skew

# Figures of each level alone: the top's own flops from the clock port, and each
# partition's flops from its tap.
figure top_latency_ns [tcl::mathfunc::max {*}$by_level(top)]
figure top_skew_ns [spread $by_level(top)]
foreach instance $partitions {
  figure ${instance}_latency_ns [expr {[tcl::mathfunc::max {*}$by_level($instance)] - $tap($instance)}]
  figure ${instance}_skew_ns [spread $by_level($instance)]
}
puts "SESSION DONE"
exit 0
