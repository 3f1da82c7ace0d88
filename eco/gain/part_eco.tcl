# One gain set per partition, as a functional ECO on release 1.1's routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_gain_in.odb 6_0_gain_in.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(RESULTS_DIR)/gain_cone
file mkdir $work

# The database names instances and nets with the netlist's escapes.
proc plain {name} {
  string map {\\ ""} $name
}

proc state_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"}
}

proc signal_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers that go, by their netlist names. Each group must be found whole.
set removed_flops {}
foreach {pattern count} {
  {u_filter.g_gain_set?1?.gains_q?*?$_DFF*} 64
  {u_deal_in.beat_gain_set$_DFF*} 1
  {u_classify.gain_set_q$_DFF*} 1
  {u_classify.gain_select?2?$_DFF*} 1
} {
  set group [lmap inst [find_insts $pattern] {expr {[state_cell $inst] ? $inst : [continue]}}]
  if {[llength $group] != $count} {
    error "gain ECO: $count registers expected for $pattern, [llength $group] found"
  }
  lappend removed_flops {*}$group
}
set removed_gates [find_insts {u_filter.g_gain_set?1?.u_clock_gate.*}]
set kept_gates [find_insts {u_filter.g_gain_set?0?.u_clock_gate.*}]
if {[llength $removed_gates] != 1 || [llength $kept_gates] != 1} {
  error "gain ECO: one clock gate of each set expected, found [llength $removed_gates] and [llength $kept_gates]"
}
set kept_gate [lindex $kept_gates 0]
set header_flops [find_insts {u_deal_in.header_valid$_DFF*}]
if {[llength $header_flops] != 1} {
  error "gain ECO: the deal input's header flag was not found"
}
set header_valid [[[lindex $header_flops 0] findITerm Q] getNet]

set removed [dict create]
foreach inst [concat $removed_flops $removed_gates] {
  dict set removed [$inst getName] $inst
}
puts "gain ECO: [llength $removed_flops] registers and [llength $removed_gates] clock gate to remove"

# Values of the removed registers' outputs in the new design. The toggle held at 1
# enables set 0 on every header (its enable is header_valid & toggle, and set 1's is
# header_valid & ~toggle), and the select bit held at 0 reads set 0. Set 1 is then never
# read, so its outputs are tied to 0 for the resynthesis.
set constants [dict create]
foreach inst $removed_flops {
  set name [plain [$inst getName]]
  set value [expr {[string match u_deal_in.beat_gain_set* $name] || [string match u_classify.gain_set_q* $name]}]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "gain ECO: $name drives no net"
  }
  dict set constants [$net getName] $value
}

# Scan chains
# The chain leaves a removed register's output at a scan input, directly, through hold
# buffers that serve only the chain, or behind a fanout buffer of the logic. The first
# pin on that path that serves only the chain moves to the net behind the register's own
# scan input, so the chain closes around it and keeps its hold delay.
proc buffer_cell {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![buffer_cell $inst] || [llength [output_nets $inst]] != 1} {
    return 0
  }
  set net [lindex [output_nets $inst] 0]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# The pins that the chain continues on from this net: scan inputs and scan-out port
# buffers, found through buffers.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[buffer_cell $inst] && [llength [output_nets $inst]] == 1} {
      set output [lindex [output_nets $inst] 0]
      if {[llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        lappend found $iterm
      } elseif {[llength [scan_next $output]]} {
        lappend found {*}[expr {[scan_only $iterm] ? [list $iterm] : [scan_next $output]}]
      }
    }
  }
  return $found
}

set touched [dict create]
set moved_pins [dict create]
set moved 1
while {$moved} {
  set moved 0
  foreach inst $removed_flops {
    set scan_net [[$inst findITerm SCD] getNet]
    foreach iterm [scan_next [[$inst findITerm Q] getNet]] {
      if {[dict exists $removed [[$iterm getInst] getName]]} {
        continue
      }
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $scan_net
      dict set touched [$scan_net getName] 1
      dict set moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      incr moved
    }
  }
}

# Cone of the removed outputs: every combinational cell that one of them reaches
set cone [dict create]
set queue [dict keys $constants]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $removed [$inst getName]] || [dict exists $cone [$inst getName]]
        || [state_cell $inst]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach output [output_nets $inst] {
      lappend queue [$output getName]
    }
  }
}
if {![dict size $cone]} {
  error "gain ECO: the removed registers reach no logic"
}

# The cone's inputs are the nets that it reads and does not drive; its outputs are the
# nets that it drives and something else reads.
set cone_inputs [dict create]
set cone_outputs [dict create]
dict for {name inst} $cone {
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $cone [$driver getName]]} {
      dict set cone_inputs [$net getName] $net
    }
  }
  foreach net [output_nets $inst] {
    set kept_load 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $cone [$load getName]] && ![dict exists $removed [$load getName]]} {
        set kept_load 1
      }
    }
    if {$kept_load || [llength [$net getBTerms]]} {
      dict set cone_outputs [$net getName] $net
    }
  }
}
puts "gain ECO: cone of [dict size $cone] cells, [dict size $cone_inputs] inputs, [dict size $cone_outputs] outputs"

# Resynthesis of the cone
# The cone is written out as a netlist of library cells with the removed outputs as
# constants, and Yosys maps it again after constant propagation.
set port_of [dict create]
set index 0
foreach name [dict keys $cone_inputs] {
  if {![dict exists $constants $name]} {
    dict set port_of $name "in_$index"
    incr index
  }
}
set index 0
foreach name [dict keys $cone_outputs] {
  dict set port_of $name "out_$index"
  incr index
}
proc cone_signal {name} {
  if {[dict exists $::port_of $name]} {
    return [dict get $::port_of $name]
  }
  return "net_[regsub -all {\W} $name _]"
}

set verilog [open $work/cone_in.v w]
set ports [lmap name [dict keys $port_of] {dict get $port_of $name}]
puts $verilog "module gain_cone ([join $ports {, }]);"
dict for {name port} $port_of {
  puts $verilog "  [expr {[string match in_* $port] ? {input} : {output}}] $port;"
}
set wires [dict create]
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $port_of [$net getName]] && [signal_pin $iterm]} {
      dict set wires [$net getName] 1
    }
  }
}
foreach name [dict keys $wires] {
  puts $verilog "  wire [cone_signal $name];"
}
dict for {name value} $constants {
  if {[dict exists $wires $name]} {
    puts $verilog "  assign [cone_signal $name] = 1'b$value;"
  }
}
dict for {name inst} $cone {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_pin $iterm]} {
      lappend pins ".[[$iterm getMTerm] getName]([cone_signal [$net getName]])"
    }
  }
  puts $verilog "  [[$inst getMaster] getName] cell_[regsub -all {\W} [$inst getName] _] ([join $pins {, }]);"
}
puts $verilog "endmodule"
close $verilog

set cell_lib [lsearch -inline -glob $::env(LIB_FILES) *sg13g2_stdcell_*]
if {$cell_lib eq ""} {
  error "gain ECO: no standard-cell library in LIB_FILES"
}
set dont_use [join [lmap cell $::env(DONT_USE_CELLS) {string cat "-dont_use " $cell}] " "]
set script [open $work/cone.ys w]
puts $script "read_liberty -ignore_miss_func $cell_lib"
puts $script "read_verilog $work/cone_in.v"
puts $script "hierarchy -top gain_cone"
puts $script "flatten"
puts $script "opt -full"
puts $script "techmap"
puts $script "opt -full"
puts $script "abc -liberty $cell_lib $dont_use"
puts $script "hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)"
puts $script "opt_clean -purge"
puts $script "stat -liberty $cell_lib"
puts $script "write_verilog -noattr $work/cone_out.v"
puts $script "write_json $work/cone_out.json"
close $script
exec $::env(YOSYS_EXE) -q -l $work/cone.log -s $work/cone.ys

package require json
set mapped [dict get [json::json2dict [read [open $work/cone_out.json]]] modules gain_cone]

# Edit
# Fillers go first, so that the new cells find room near their nets, and the router
# keeps its current routes and takes up only the nets that change.
remove_fillers
global_route -start_incremental

set old_readers [dict create]
dict for {name inst} $cone {
  foreach iterm [input_iterms $inst] {
    dict lappend old_readers [[$iterm getNet] getName] [$inst getLocation]
  }
}
set output_place [dict create]
dict for {name net} $cone_outputs {
  dict set output_place $name [[net_driver $net] getLocation]
}

set removed_cells [dict create]
set sweep {}
foreach inst [concat [dict values $cone] [dict values $removed]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_pin $iterm]} {
      dict set touched [$net getName] 1
      if {[$iterm isInputSignal]} {
        lappend sweep [$net getName]
      }
    }
  }
  dict set removed_cells [plain [$inst getName]] [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}

# Nets left without pins are destroyed only once the global router's incremental mode
# has ended. Destroyed inside it, they stopped global_route -end_incremental with
# signal 11 in updateDirtyRoutes.
set emptied [dict create]

# nets of the mapped cone
set net_of [dict create]
dict for {port entry} [dict get $mapped ports] {
  if {[dict get $entry direction] ne "input"} {
    continue
  }
  set name [lindex [dict keys [dict filter $port_of value $port]] 0]
  dict set net_of [lindex [dict get $entry bits] 0] [$block findNet $name]
}
dict for {port entry} [dict get $mapped ports] {
  if {[dict get $entry direction] ne "output"} {
    continue
  }
  set name [lindex [dict keys [dict filter $port_of value $port]] 0]
  set net [$block findNet $name]
  set bit [lindex [dict get $entry bits] 0]
  if {![dict exists $net_of $bit]} {
    dict set net_of $bit $net
    continue
  }
  # an output that equals an input or another output: its loads join that net
  set target [dict get $net_of $bit]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $target
    dict set moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  if {[llength [$net getBTerms]]} {
    error "gain ECO: port net $name would be merged"
  }
  dict set touched [$target getName] 1
  dict unset touched $name
  dict set emptied $name $net
}

set added_cells [dict create]
set new_index 0
dict for {cell entry} [dict get $mapped cells] {
  set master [$db findMaster [dict get $entry type]]
  if {$master eq "NULL"} {
    error "gain ECO: no cell [dict get $entry type]"
  }
  set inst [odb::dbInst_create $block $master "gain_eco_$new_index"]
  incr new_index
  dict for {pin bits} [dict get $entry connections] {
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      error "gain ECO: constant $bit on [dict get $entry type]/$pin after hilomap"
    }
    if {![dict exists $net_of $bit]} {
      set net [odb::dbNet_create $block "gain_eco_net_$bit"]
      dict set net_of $bit $net
    }
    set net [dict get $net_of $bit]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  dict set added_cells [$inst getName] $inst
}

# Cells that now drive nothing go too, back through their inputs: set 1's clock tree,
# the removed registers' ties and hold buffers.
while {[llength $sweep]} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $emptied $name] || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    if {[state_cell $driver]} {
      error "gain ECO: register [$driver getName] would drive nothing"
    }
    foreach iterm [input_iterms $driver] {
      lappend sweep [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
    dict set removed_cells [plain [$driver getName]] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched $name
  dict set emptied $name $net
}

# Set 0's clock gate must now be enabled by the header flag alone.
set enable [[$kept_gate findITerm GATE] getNet]
if {$enable ne $header_valid} {
  set driver [net_driver $enable]
  error "gain ECO: set 0's clock gate is enabled by [$enable getName] ([expr {$driver eq "NULL" ? "no driver" : [[$driver getMaster] getName]}]), not by [$header_valid getName]"
}

# Placement of the new cells
# A new cell that drives one of the cone's outputs takes the place of the cell that drove
# it. Any other new cell goes to the mean of the removed cells that read the same inputs
# of the cone, and one that reads none of them to the mean of the outputs that it feeds.
# The new cone then lies about where the old one did. At the mean of the outputs alone,
# the cone sent 49 wires across the 600 um from the gain registers to stage 1, and their
# buffers took the workload's power to 39.111 mW. The legalizer finds each cell a site.
set gain_registers [dict create]
foreach inst [find_insts {u_filter.g_gain_set?0?.gains_q?*?$_DFF*}] {
  dict set gain_registers [[[$inst findITerm Q] getNet] getName] [$inst getLocation]
}
if {[dict size $gain_registers] != 64} {
  error "gain ECO: 64 registers of the kept set expected, [dict size $gain_registers] found"
}

proc fed_outputs {inst} {
  set found [dict create]
  set queue [output_nets $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict exists $::output_place [$net getName]]} {
      dict set found [$net getName] [dict get $::output_place [$net getName]]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $::added_cells [$load getName]]} {
        lappend queue {*}[output_nets $load]
      }
    }
  }
  dict values $found
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

dict for {name inst} $added_cells {
  set sources {}
  foreach net [output_nets $inst] {
    if {[dict exists $output_place [$net getName]]} {
      lappend sources [dict get $output_place [$net getName]]
    }
  }
  if {![llength $sources]} {
    foreach iterm [input_iterms $inst] {
      set net_name [[$iterm getNet] getName]
      if {[dict exists $old_readers $net_name]} {
        lappend sources {*}[dict get $old_readers $net_name]
      }
    }
  }
  if {![llength $sources]} {
    set sources [fed_outputs $inst]
  }
  if {![llength $sources]} {
    error "gain ECO: new cell $name reads no input of the cone and feeds no output"
  }
  $inst setLocation {*}[mean_place $sources]
  $inst setPlacementStatus PLACED
}

# Fanout
# The kit's Liberty allows a fanout of 8. Where the new cells take a net past it, they
# move onto buffers of their own, eight loads each, set at the mean of their loads.
set max_fanout 8
set buffer_master [$db findMaster sg13g2_buf_2]
set buffer_index 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $emptied $name]} {
    continue
  }
  set new_loads {}
  set old_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $added_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$old_loads + [llength $new_loads] <= $max_fanout || ![llength $new_loads]} {
    continue
  }
  set groups [expr {([llength $new_loads] + $max_fanout - 1) / $max_fanout}]
  if {$old_loads + $groups > $max_fanout} {
    error "gain ECO: net $name keeps $old_loads loads of its own and needs $groups buffers"
  }
  for {set group 0} {$group < $groups} {incr group} {
    set loads [lrange $new_loads [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "gain_eco_buffer_$buffer_index"]
    set output [odb::dbNet_create $block "gain_eco_buffer_net_$buffer_index"]
    incr buffer_index
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set places {}
    foreach iterm $loads {
      lappend places [[$iterm getInst] getLocation]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[mean_place $places]
    $buffer setPlacementStatus PLACED
    dict set added_cells [$buffer getName] $buffer
    dict set touched [$output getName] 1
  }
}
puts "gain ECO: $buffer_index buffers for the fanout limit"

# Long wires
# The cone's wires between the gain registers and stage 1 run about 600 um, and release
# 1.1 had 12 repair buffers of its own on them. Every pin that the ECO added or moved and
# that lies over 200 um from its net's driver is driven by a buffer beside the driver,
# eight such pins at most to a buffer. Pins that release 1.1 already had on the net keep
# their wires, and the kept set's registers drive their wires to the new cells
# themselves, since they switch once a sweep. A scan hop that moved onto such a register
# is buffered like any other (316.8 fF on one register without). repair_design could not do this with the untouched cells held (RSZ-3006 on
# a net with such a cell among its loads), and without the hold it would change them too.
set long_wire [ord::microns_to_dbu 200]
set long_master [$db findMaster sg13g2_buf_2]
set long_index 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $emptied $name] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $gain_registers $name] && [dict exists $added_cells [$load getName]]} {
      continue
    }
    if {![dict exists $added_cells [$load getName]]
        && ![dict exists $moved_pins "[$load getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    lassign [$load getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $long_wire} {
      lappend far $iterm
    }
  }
  for {set first 0} {$first < [llength $far]} {incr first $max_fanout} {
    set buffer [odb::dbInst_create $block $long_master "gain_eco_long_$long_index"]
    set output [odb::dbNet_create $block "gain_eco_long_net_$long_index"]
    incr long_index
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [lrange $far $first [expr {$first + $max_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    dict set added_cells [$buffer getName] $buffer
    dict set touched [$output getName] 1
  }
}
puts "gain ECO: $long_index buffers for long wires"

puts "gain ECO: [dict size $removed_cells] cells removed, [dict size $added_cells] added"
set listing [open $::env(REPORTS_DIR)/gain_eco_cells.txt w]
dict for {name master} [lsort -stride 2 -index 0 $removed_cells] {
  puts $listing "removed $master $name"
}
dict for {name inst} $added_cells {
  puts $listing "added [[$inst getMaster] getName] $name"
}
close $listing

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing
# Every net that gained or lost a pin loses its wires and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "gain ECO: [llength $locked] cells locked, $rerouted nets rerouted"
global_route -end_incremental
foreach net [dict values $emptied] {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "gain ECO: net [$net getName] was emptied and has pins again"
  }
  odb::dbNet_destroy $net
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_gain_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so repair and route until the check
# is clean. One round left net2222 at a ratio of 224.5 against 200, which sign-off found.
# repair_antennas returns true with nothing found, so check_antennas decides.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_gain_antennas.log]} {
  error "gain ECO: antenna violations remain after $round rounds of repair"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Scan chains after the ECO, traced from each scan-in port
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain  flops  scan_in  scan_out  first  last"
set chain_ports $::env(SCAN_CHAIN_PORTS)
for {set chain 0} {$chain < [llength $chain_ports] / 2} {incr chain} {
  set scan_in [lindex $chain_ports [expr {2 * $chain}]]
  set scan_out [lindex $chain_ports [expr {2 * $chain + 1}]]
  set net [[$block findBTerm $scan_in] getNet]
  set order {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "gain ECO: chain $chain continues on [llength $next] pins after net [$net getName]"
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      set net [lindex [output_nets $inst] 0]
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        continue
      }
      if {[[lindex $bterms 0] getName] ne $scan_out} {
        error "gain ECO: chain $chain ends at [[lindex $bterms 0] getName]"
      }
      break
    }
    if {[lsearch -exact $order $inst] >= 0} {
      error "gain ECO: chain $chain loops at [$inst getName]"
    }
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  puts $report [format "%5d  %5d  %s  %s  %s  %s" $chain [llength $order] $scan_in $scan_out \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "gain ECO: scan chain $chain has [llength $order] flops"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
