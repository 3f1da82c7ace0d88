# ssc_top after detailed routing: the H-tree as ordinary fixed wiring again, for extraction

set ::drawn_nets_wiring regular
source [file join [file dirname [info script]] htree_route.tcl]
