# Clock figures of a routed level at one corner
#
# openroad -exit -no_splash tests/clock/report.tcl, with CLOCK_DB (database), CLOCK_CORNER
# (slow or fast), CLOCK_LIBS (Liberty of that corner), CLOCK_SPEF (extracted parasitics of
# that corner) and CLOCK_SDC (functional constraints). CLOCK_BANKS names the SRAM wrappers
# whose advance is judged (the partition's four by default, none at the top), and
# CLOCK_SKEW_LIMIT the level's share of the skew. The reset net's slew is held to
# RESET_SLEW_TARGET (flow/common/reset_settings.tcl). Exits 1 on any miss or gap.

set insertion_limit 5.1
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set banks [expr {[info exists ::env(CLOCK_BANKS)] ? $::env(CLOCK_BANKS) : "u_bank0 u_bank1 u_bank2 u_bank3"}]
set advance_window {0.55 1.00}
# the read at 10 ns: 9.53 ns to A_DOUT, 0.33 ns of setup and 0.35 ns of uncertainty, with
# 5% OCV on both clock paths (doc/spec.rst, SRAM clock advance)
set capture_advance_floor 0.40
set hold_area_limit_pct 10.0

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SPEF CLOCK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_LIBS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $path]} {
    puts "MISS cannot read $path"
    exit 1
  }
}

# design
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
utl::teeStringBegin
read_spef $::env(CLOCK_SPEF)
set spef_log [utl::teeStringEnd]
if {[regexp {not found|ERROR} $spef_log]} {
  miss "parasitics do not match the database"
}
# Drivers without parasitics; the tree builder's dummy loads drive no net and are left out.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation_log [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation_log]} {
  miss "parasitic annotation report not understood"
}
set unannotated 0
foreach line [split $annotation_log "\n"] {
  if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
    continue
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    incr unannotated
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unannotated
  }
}

set block [ord::get_db_block]

# flip-flop clock pins
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "MISS no flip-flops found"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "Clock figures at the $corner corner"
puts ""
puts [format "%-34s %9s %9s  %s" figure value limit result]
proc row {figure value limit pass} {
  puts [format "%-34s %9.3f %9s  %s" $figure $value $limit [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    global misses
    incr misses
  }
}
row "flip-flops" [llength $arrivals] "" 1
row "insertion delay, latest flop (ns)" $latest "<= $insertion_limit" [expr {$latest <= $insertion_limit}]
row "insertion delay, earliest flop (ns)" $earliest "" 1
row "mean flop arrival (ns)" $mean "" 1
row "skew over all flops (ns)" $skew "<= $skew_limit" [expr {$skew <= $skew_limit}]

# SRAM clock advance, judged at the slow corner
lassign $advance_window advance_low advance_high
foreach bank $banks {
  set pins [get_pins -quiet $bank.u_macro/A_CLK]
  if {[llength $pins] != 1} {
    miss "$bank.u_macro/A_CLK not found"
    continue
  }
  set bank_arrival [get_property $pins arrival_max_rise]
  set advance [expr {$mean - $bank_arrival}]
  if {$corner eq "slow"} {
    row "$bank advance (ns)" $advance "$advance_low..$advance_high" \
      [expr {$advance >= $advance_low && $advance <= $advance_high}]
  } else {
    row "$bank advance (ns)" $advance "" 1
  }

  # The read closes against the bank's own capture flops, which need not sit at the mean,
  # so the advance over the earliest of them is held to the read's own floor.
  set capture_clocks {}
  set capture_ends [find_timing_paths -path_delay max -from [get_pins $bank.u_macro/A_DOUT*] \
    -group_path_count 1000 -endpoint_path_count 1]
  # The path ends go stale once an arrival is asked for, so the flops are named first.
  set capture_flops [lmap end $capture_ends {get_full_name [[$end pin] instance]}]
  foreach flop $capture_flops {
    set clock_pin [get_pins -quiet -of_objects [get_cells $flop] -filter "is_clock==1"]
    if {[llength $clock_pin] == 1} {
      lappend capture_clocks [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $capture_clocks] < 64} {
    miss "$bank: [llength $capture_clocks] capture flops found behind A_DOUT, 64 expected"
    continue
  }
  set capture_advance [expr {[tcl::mathfunc::min {*}$capture_clocks] - $bank_arrival}]
  if {$corner eq "slow"} {
    row "$bank advance over capture (ns)" $capture_advance ">= $capture_advance_floor" \
      [expr {$capture_advance >= $capture_advance_floor}]
  } else {
    row "$bank advance over capture (ns)" $capture_advance "" 1
  }
}

# hold buffers against standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
row "hold buffers" $hold_count "" 1
row "hold buffer area (um2)" $hold_area "" 1
row "standard-cell area (um2)" $cell_area "" 1
row "hold buffer share (%)" $hold_pct "< $hold_area_limit_pct" [expr {$hold_pct < $hold_area_limit_pct}]
row "loaded nets without parasitics" $unannotated "0" [expr {$unannotated == 0}]

# reset net
# The block level takes the net behind rst_n's input buffer. A level with hardened blocks
# takes the net that reaches their rst_n pins through buffers, the synchronizer's mux.
source flow/common/reset_settings.tcl
# Hold repair inserts delay cells, which are followed like buffers.
proc reset_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {sg13g2_buf_[0-9]*} $name] || [string match sg13g2_dlygate* $name]}
}
# Antenna diodes on the reset wires are no loads.
proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}
set reset_net NULL
set reset_nets {}
foreach inst [$block getInsts] {
  set iterm [expr {[[$inst getMaster] isBlock] ? [$inst findITerm rst_n] : "NULL"}]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [reset_is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$net ne "NULL"} {
    lappend reset_nets [$net getName]
  }
}
set reset_nets [lsort -unique $reset_nets]
if {[llength $reset_nets] == 1} {
  set reset_net [$block findNet [lindex $reset_nets 0]]
} elseif {[llength $reset_nets] == 0 && [$block findBTerm rst_n] ne "NULL"} {
  set port_loads [reset_loads [[$block findBTerm rst_n] getNet]]
  if {[llength $port_loads] == 1 && [reset_is_buffer [[lindex $port_loads 0] getInst]]} {
    set reset_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
  }
}

if {$reset_net eq "NULL" || [$reset_net getFirstOutput] eq "NULL"} {
  miss "reset net not found"
} else {
  set reset_driver [$reset_net getFirstOutput]
  set reset_tree_buffers 0
  set reset_buffers 0
  set reset_sinks {}
  set reset_sink_kinds {}
  set pending [list $reset_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [reset_loads $net] {
      set inst [$iterm getInst]
      if {[reset_is_buffer $inst]} {
        incr reset_buffers
        if {[string match reset_tree_* [$inst getName]]} {
          incr reset_tree_buffers
        }
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend reset_sinks $iterm
        dict incr reset_sink_kinds "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # Pins are looked up through their nets, because flop names hold pattern characters.
  set sink_pins {}
  foreach name [lsort -unique [lmap iterm $reset_sinks {[$iterm getNet] getName}]] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[lsearch -exact $reset_sinks [sta::sta_to_db_pin $pin]] >= 0} {
        lappend sink_pins $pin
      }
    }
  }
  set driver_pin {}
  foreach pin [get_pins -of_objects [get_nets [$reset_net getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $reset_driver} {
      set driver_pin $pin
    }
  }
  set driver_arrival [expr {$driver_pin eq "" ? "" : [get_property $driver_pin arrival_max_rise]}]
  set worst_slew 0.0
  set delays {}
  foreach pin $sink_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && [string is double -strict $driver_arrival]
        && abs($arrival) < 1e6 && abs($driver_arrival) < 1e6} {
      lappend delays [expr {$arrival - $driver_arrival}]
    }
  }
  if {[llength $sink_pins] == 0 || [llength $sink_pins] != [llength $reset_sinks]} {
    miss "reset sinks: [llength $sink_pins] of [llength $reset_sinks] timed"
  }
  if {[llength $delays] != [llength $sink_pins]} {
    miss "reset sinks without arrival: [expr {[llength $sink_pins] - [llength $delays]}]"
    lappend delays 0.0
  }
  row "reset sinks" [llength $reset_sinks] "" 1
  row "reset buffers, reset_tree_" $reset_tree_buffers "" 1
  row "reset buffers, all" $reset_buffers "" 1
  row "reset insertion, min (ns)" [tcl::mathfunc::min {*}$delays] "" 1
  row "reset insertion, max (ns)" [tcl::mathfunc::max {*}$delays] "" 1
  set slew_pass [expr {round($worst_slew * 1000) <= round($reset_slew_target * 1000)}]
  row "reset sink slew, worst (ns)" $worst_slew "<= $reset_slew_target" $slew_pass
  if {!$slew_pass} {
    puts [format "MISS reset slew %.3f ns over %.3f ns at the %s corner" $worst_slew $reset_slew_target $corner]
  }
}

puts ""
puts "earliest flop: $earliest_pin"
puts "latest flop:   $latest_pin"
if {[info exists reset_sink_kinds]} {
  puts "reset sinks:   [lsort -stride 2 -index 0 $reset_sink_kinds]"
}
if {$misses} {
  puts "CLOCK REPORT: $misses misses at the $corner corner"
  exit 1
}
puts "CLOCK REPORT: pass at the $corner corner"
exit 0
