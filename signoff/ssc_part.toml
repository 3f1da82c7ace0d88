include = "signoff/ssc_part.limits.toml"
design = "designs/ssc_part.json"

# The 85 MHz bin: the layout of the 100 MHz grade, judged at the specification's period.

# four 2048x64 banks and 2.5 mm2 of die: the decks and the power run take long
patience = 3

[files]
synth = "build/ssc_part/results/ihp-sg13g2/ssc_part/base/1_2_yosys.v"
odb = "build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.odb"
gds = "build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/sram_2048x64_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssc_part/func.sdc"]
vars = { GRADE = "85mhz" }

[[mode]]
name = "bist"
sdc = ["constraints/ssc_part/bist.sdc"]
vars = { GRADE = "85mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_part/shift.sdc"]
vars = { GRADE = "85mhz" }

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
