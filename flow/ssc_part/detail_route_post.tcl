# ssc_part after detailed routing: antenna repair, then diodes where the ratios are close

source [file join [file dirname [info script]] .. common antenna_margin.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# repair_antennas reports success even when it finds nothing, so a round that adds no
# diode ends the repair.
for {set round 1} {$round <= 5} {incr round} {
  set before [diode_count]
  repair_antennas
  if {[diode_count] == $before} {
    break
  }
  detailed_route {*}$::all_args
}

# The repair after detailed routing aims at the limit itself and ignores -ratio_margin.
# The kit's deck in the stricter form that counts a diode only where a lower metal joins
# it then marked a gate at 200.4 (the router's check read 199.95) and a buffer on a BIST
# address net at 211.9, which the router's check divides by the SRAMs' gate area as
# well. A diode therefore goes beside every gate over 90% of a limit, and beside every
# standard-cell gate on a net that also reaches an SRAM.
set pins {}
foreach entry [antenna_margin_pins $::env(REPORTS_DIR)/drt_antennas_margin.log 0.9] {
  lassign $entry name mterm ratio limit layer
  set inst [$block findInst $name]
  if {![[$inst getMaster] isBlock]} {
    lappend pins [$inst findITerm $mterm]
    puts [format "Antenna margin: %s/%s at %.1f of %.0f on %s" $name $mterm $ratio $limit $layer]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set reaches_sram 0
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set reaches_sram 1
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend gates $iterm
    }
  }
  if {$reaches_sram} {
    lappend pins {*}$gates
  }
}

global_route -start_incremental
set added {}
set touched [dict create]
set index 0
foreach iterm [lsort -unique $pins] {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set new [odb::dbInst_create $block $diode "margin_diode_[incr index]"]
  [$new findITerm A] connect $net
  $new setLocation {*}[$inst getLocation]
  $new setPlacementStatus PLACED
  lappend added $new
  dict set touched [$net getName] $net
}
puts "Antenna margin: [llength $added] diodes on [dict size $touched] nets"

# Only the new diodes move: every other cell is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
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

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
