# ssc_top with its four partitions, flat, or ssc_part alone (VIEWS_DESIGN), on one
# corner's libraries and parasitics (VIEWS_SPEF, for ssc_top the flat SPEF of
# flow/views/join_spef.py)

set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set design ssc_top
if {[info exists ::env(VIEWS_DESIGN)] && $::env(VIEWS_DESIGN) ne ""} {
  set design $::env(VIEWS_DESIGN)
}
if {$design ni {ssc_top ssc_part}} {
  fail "VIEWS_DESIGN is $design, not ssc_top or ssc_part"
}
set needed {VIEWS_LIBS VIEWS_PART_NETLIST VIEWS_SPEF}
if {$design eq "ssc_top"} {
  lappend needed VIEWS_TOP_NETLIST
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [concat $::env(VIEWS_LIBS) $::env(VIEWS_PART_NETLIST) $::env(VIEWS_SPEF)]
if {$design eq "ssc_top"} {
  lappend inputs $::env(VIEWS_TOP_NETLIST)
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail "input: cannot read $path"
  }
}
sta::set_thread_count 4

# netlists
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_PART_NETLIST)
if {$design eq "ssc_top"} {
  read_verilog $::env(VIEWS_TOP_NETLIST)
}
if {![link_design $design]} {
  fail "link: $design does not link"
}
if {$design eq "ssc_top"} {
  foreach instance $partitions {
    set cells [get_cells -quiet $instance]
    if {[llength $cells] != 1 || [get_property $cells ref_name] ne "ssc_part"} {
      fail "link: $instance is not an instance of ssc_part"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      fail "link: $instance is empty, the partition netlist did not link into it"
    }
  }
}

# parasitics
# Read level by level with read_spef -path, OpenSTA would keep only the top's piece of
# each net that crosses a partition pin and time it with no wire at all.
source [file join [file dirname [info script]] annotation.tcl]
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set spef_log [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*} $spef_log first]} {
  fail "parasitics: [regexp -all -line {^(Warning|Error)} $spef_log] warnings from read_spef, first: $first"
}
if {[catch {parasitic_gaps} gaps]} {
  fail "parasitics: $gaps"
}
set annotation [join [dict get $gaps summary] "\n"]
lassign [parasitic_gaps_text $gaps] passed text
if {!$passed} {
  puts "FAIL parasitics: $text"
}
foreach entry [concat [dict get $gaps partial] [dict get $gaps loaded]] {
  puts "parasitics gap: $entry"
}
