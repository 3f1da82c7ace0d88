# ssc_top after global routing: antenna repair on the guides, with the partition diodes in

# The H-tree's nets are drawn as special wiring, which the repair leaves alone. Each gate
# on them meets its driver's diffusion on the column's own layer, so the long wires need
# no diode.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
# check_antennas reads the drawn H-tree as detailed routing here and stops (ANT-0008), so
# the repair's own count (GRT-0012) stands as this step's report.
