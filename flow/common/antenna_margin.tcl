# Antenna pins near the limit: every gate pin whose partial or cumulative ratio, as the
# router's own check counts it, is over ANTENNA_MARGIN_SHARE of its limit.
# antenna_margin_pins REPORT SHARE returns a list of {instance mterm ratio limit layer}.
proc antenna_margin_pins {report share} {
  check_antennas -verbose -report_file $report
  set pins {}
  set seen [dict create]
  set file [open $report]
  set pin ""
  set ratio ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> instance mterm]} {
      set pin [list $instance $mterm]
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([-0-9.eE+]+)} $line -> kind value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([-0-9.eE+]+) \((Gate|Cumulative) area\)} $line -> limit kind]} {
      if {$ratio ne "" && $limit > 0 && $ratio > $share * $limit && $pin ne "" && ![dict exists $seen $pin]} {
        dict set seen $pin 1
        lappend pins [concat $pin $ratio $limit $layer]
      }
      set ratio ""
    }
  }
  close $file
  return $pins
}
