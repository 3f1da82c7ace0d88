# ssc_part after global placement: spare cells, scan chains, then the guard

set common [file normalize [file join [file dirname [info script]] .. common]]
source $common/spare_cells.tcl
source $common/scan_stitch.tcl
source $common/placement_guard.tcl
