# Fresh-session check of one Liberty view of ssc_top against the netlist's ports

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {VIEWS_VIEW VIEWS_LIBRARY VIEWS_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(VIEWS_VIEW) $::env(VIEWS_PORTS)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "input: cannot read $path"
  }
}

# view
sta::redirect_string_begin
set loaded [catch {read_liberty $::env(VIEWS_VIEW)} message]
set log [sta::redirect_string_end]
if {$loaded} {
  fail "read_liberty: $message"
}
if {[regexp -line {^(Warning|Error).*} $log first]} {
  fail "read_liberty: $first"
}
set library [sta::find_liberty $::env(VIEWS_LIBRARY)]
if {$library eq "NULL" || $library eq ""} {
  fail "no library $::env(VIEWS_LIBRARY) in $::env(VIEWS_VIEW)"
}
set cell [$library find_liberty_cell ssc_top]
if {$cell eq "NULL" || $cell eq ""} {
  fail "no cell ssc_top in library $::env(VIEWS_LIBRARY)"
}

# ports, bus members taken one by one
set view_ports {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set view_ports [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set view_ports [$port name] [sta::liberty_port_direction $port]
  }
}
$ports finish

set stream [open $::env(VIEWS_PORTS)]
set netlist_ports {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {[llength [split $line "\t"]] != 3} {
    fail "unparsed line in $::env(VIEWS_PORTS): $line"
  }
  lassign [split $line "\t"] name direction value
  dict set netlist_ports $name [list $direction $value]
}
close $stream

set missing 0
dict for {name setting} $netlist_ports {
  lassign $setting direction value
  if {![dict exists $view_ports $name]} {
    puts "FAIL port $name of the netlist is not in the view"
    incr missing
  } elseif {[dict get $view_ports $name] ne $direction} {
    puts "FAIL port $name is $direction in the netlist and [dict get $view_ports $name] in the view"
    incr missing
  }
}
dict for {name direction} $view_ports {
  if {![dict exists $netlist_ports $name]} {
    puts "FAIL port $name of the view is not in the netlist"
    incr missing
  }
}

# arcs
# An input needs a check against clk or a combinational arc, an output a clock-to-output
# or combinational arc. Ports that the mode's case analysis holds constant have none.
set checked {}
set driven {}
set roles {}
foreach arcs [$cell timing_arc_sets] {
  set role [$arcs role]
  dict incr roles $role
  # clock tree path arcs have no from pin
  set from [expr {[$arcs from] eq "NULL" ? "" : [[$arcs from] name]}]
  set to [[$arcs to] name]
  switch -- $role {
    setup - hold - recovery - removal {
      dict set checked $to 1
    }
    combinational {
      dict set checked $from 1
      dict set driven $to 1
    }
    "Reg Clk to Q" {
      dict set driven $to 1
    }
  }
}
set arcless 0
set held {}
dict for {name setting} $netlist_ports {
  lassign $setting direction value
  if {$name eq "clk"} {
    continue
  }
  if {$value in {0 1}} {
    lappend held $name=$value
    continue
  }
  set found [expr {$direction eq "input" ? [dict exists $checked $name] : [dict exists $driven $name]}]
  if {!$found} {
    puts "FAIL $direction $name has no timing arc in the view"
    incr arcless
  }
}
if {![dict exists $view_ports clk]} {
  fail "no clk port in the view"
}
puts "PORTS [dict size $view_ports] in the view, [dict size $netlist_ports] in the netlist"
puts "ARCS [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
puts "HELD [llength $held] [join $held { }]"
if {$missing || $arcless} {
  fail "[expr {$missing + $arcless}] ports missing or without arcs"
}
puts "SESSION DONE"
exit 0
