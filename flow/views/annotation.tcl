# Drivers left without their wire by the parasitics just read

# Returns a dict: summary (the report's two count lines), partial (one entry a partially
# annotated driver), loaded (one entry an unannotated driver that has a load) and
# unloaded (how many unannotated drivers have none). An unconnected spare output or a
# dummy clock load has no wire to annotate, so only loaded drivers count. Raises an error
# when the report is not understood.
proc parasitic_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set summary {}
  set list ""
  set unannotated {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partly]} {
      lappend summary $line
      set list [expr {$partly eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> pin] && $list ne ""} {
      lappend $list [list $pin 0]
    } elseif {[regexp {^  (\S+)$} $line -> pin] && $list eq "partial"} {
      lset partial end 1 [expr {[lindex $partial end 1] + 1}]
    } elseif {[string trim $line] ne ""} {
      error "report_parasitic_annotation line not understood: $line"
    }
  }
  if {[llength $summary] != 2} {
    error "report_parasitic_annotation gave [llength $summary] count lines, not two"
  }

  set gaps [dict create summary $summary partial {} loaded {} unloaded 0]
  foreach kind {partial unannotated} {
    foreach entry [set $kind] {
      lassign $entry name missing
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "driver $name of the annotation report not found"
      }
      set net [$pin net]
      set loads 0
      set net_name "no net"
      if {$net ne "NULL"} {
        set loads [llength [sta::net_load_pins $net]]
        set net_name [get_full_name $net]
      }
      if {$kind eq "partial"} {
        dict lappend gaps partial "$net_name ($name, $missing of $loads loads without parasitics)"
      } elseif {$loads} {
        dict lappend gaps loaded "$net_name ($name, $loads loads)"
      } else {
        dict incr gaps unloaded
      }
    }
  }
  return $gaps
}

# One line that judges the gaps, naming the first few
proc parasitic_gaps_text {gaps} {
  set partial [dict get $gaps partial]
  set loaded [dict get $gaps loaded]
  if {![llength $partial] && ![llength $loaded]} {
    return [list 1 "every driver with a load is annotated in full\
      ([dict get $gaps unloaded] unannotated drivers have no load)"]
  }
  set named [lrange [concat $partial $loaded] 0 3]
  return [list 0 "[llength $partial] drivers partially annotated and [llength $loaded] loaded drivers\
    not annotated, first: [join $named {; }]"]
}
