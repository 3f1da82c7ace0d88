include = "signoff/ssc_part_100mhz.limits.toml"
design = "designs/ssc_part_100mhz.json"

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
vars = { GRADE = "100mhz" }

[[mode]]
name = "bist"
sdc = ["constraints/ssc_part/bist.sdc"]
vars = { GRADE = "100mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_part/shift.sdc"]
vars = { GRADE = "100mhz" }

# partition budgets: the top drives and captures every partition pin from
# registers about 2 ns of buffered wire away (constraints/grades/100mhz.tcl). The
# exchange outputs keep 5.1 ns outside and the exchange inputs 5.5 ns, and the pins that
# run through the top in test 6.0 and 6.5 ns; the entries below "*" hold each group to its own.
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "xv_in*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "xa_in*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "mg_*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "dl_ready"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 6.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"
