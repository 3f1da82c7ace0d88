# Rows stop short of the banks, and none is left in the channel between them. IHP needs
# no tap or end cap.
cut_rows -halo_width_x $::env(PART_SIDE_HALO) -halo_width_y $::env(PART_SIDE_HALO) \
  -row_min_width [expr {2 * $::env(PART_CHANNEL_WIDTH)}]

# a diode in the column of every bank input
source [file join [file dirname [info script]] .. common macro_diodes.tcl]
macro_input_diodes
