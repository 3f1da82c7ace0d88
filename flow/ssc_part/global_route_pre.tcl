# ssc_part before global routing: layer reserves and diodes at the pins of the block and
# of its banks

# The floorplan stores the reserves of FASTROUTE_TCL, so they are set again here, where a
# change needs no new floorplan.
source [file join [file dirname [info script]] fastroute.tcl]

# The abstract that the top reads has no antenna figures, so the top's wire into a pin
# would meet the gates in here unprotected. Each input gets a diode beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_width [$diode getWidth]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set name "pin_diode_[regsub -all {\W} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 4 * $diode_width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 4])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "Pin diodes: $count"

source [file join [file dirname [info script]] .. common macro_diodes.tcl]
macro_diode_reconnect
macro_output_diodes

global_connect
detailed_placement
check_placement
