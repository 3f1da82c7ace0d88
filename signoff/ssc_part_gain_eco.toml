include = ["signoff/ssc_part.limits.toml", "signoff/ssc_part_gain_removed.toml"]
design = "designs/ssc_part_gain.json"

# four 2048x64 banks and 2.5 mm2 of die: the decks and the power run take long
patience = 3

# functional ECO of one gain set on release 1.1's routed partition
[files]
synth = "build/ssc_part/results/ihp-sg13g2/ssc_part/gain/1_2_yosys.v"
odb = "build/ssc_part/results/ihp-sg13g2/ssc_part/gain/6_final.odb"
gds = "build/ssc_part/results/ihp-sg13g2/ssc_part/gain/6_final.gds"

[frozen]
start = "build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO removes the second gain set with its clock gate, the set toggle, classification's copy of it and the logic that only they fed"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["build/gain/tb/sram_2048x64_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssc_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssc_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_part/shift.sdc"]

# partition budgets: the top drives and captures every partition pin from
# registers about 2 ns of buffered wire away
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 25

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"

# The ECO's own targets against release 1.1's clean run S9 (17,656 cells, 317,538.144 um2,
# 39.0686 mW). The removed set is the second gain set's 64 registers, its clock gate, the
# set toggle, classification's copy of it and bit 2 of gain_select: 68 cells of
# 4,287.427 um2. The resynthesized cone needs 109 new cells, the fanout limit 4 buffers and
# the long wires to stage 1 another 22, and the ECO adds no others.
[[goal]]
figure = "placed_cells"
max = 17588

[[goal]]
figure = "cell_area_um2"
max = 313250.717

[[goal]]
figure = "cells_added"
max = 135

[[goal]]
figure = "power_mw"
max = 39.0687
