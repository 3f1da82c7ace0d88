include = "signoff/ssc_top_100mhz.limits.toml"
design = "designs/ssc_top_100mhz.json"
patience = 4

[files]
synth = "build/ssc_top/results/ihp-sg13g2/ssc_top/base/1_2_yosys.v"
odb = "build/ssc_top/results/ihp-sg13g2/ssc_top/eco/6_final.odb"
gds = "build/ssc_top/results/ihp-sg13g2/ssc_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/sram_2048x64_model.v"]

[[macro]]
name = "ssc_part"
lef = "build/ssc_part/abstract/ssc_part.lef"
gds = "build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.gds"
lib = { slow = "build/ssc_part/abstract/ssc_part_slow.lib", typical = "build/ssc_part/abstract/ssc_part_typ.lib", fast = "build/ssc_part/abstract/ssc_part_fast.lib" }
report = "build/signoff/ssc_part_100mhz/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top/func.sdc"]
vars = { GRADE = "100mhz" }

[[mode]]
name = "bist"
sdc = ["constraints/ssc_top/bist.sdc"]
vars = { GRADE = "100mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top/shift.sdc"]
vars = { GRADE = "100mhz" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester controls reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"
