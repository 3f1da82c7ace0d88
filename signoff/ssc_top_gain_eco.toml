include = "signoff/ssc_top.limits.toml"
design = "designs/ssc_top_gain.json"
patience = 4

# The top's RTL and database are release 1.1's, and it takes the partition of the ECO.
[files]
synth = "build/ssc_top/results/ihp-sg13g2/ssc_top/base/1_2_yosys.v"
odb = "build/ssc_top/results/ihp-sg13g2/ssc_top/gain/6_final.odb"
gds = "build/ssc_top/results/ihp-sg13g2/ssc_top/gain/6_final.gds"

# The final database is release 1.1's byte for byte, and sign-off takes a start equal to
# the final layout for an error, so the start is release 1.1's DEF. The outline is left
# out because a DEF gives the core only as far as its rows, which on the top lie in the
# spine alone. The die stays under the locked die_area_um2 goal.
[frozen]
start = "build/ssc_top/results/ihp-sg13g2/ssc_top/eco/6_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["build/gain/tb/sram_2048x64_model.v"]

[[macro]]
name = "ssc_part"
lef = "build/ssc_part/gain_abstract/ssc_part.lef"
gds = "build/ssc_part/results/ihp-sg13g2/ssc_part/gain/6_final.gds"
lib = { slow = "build/ssc_part/gain_abstract/ssc_part_slow.lib", typical = "build/ssc_part/gain_abstract/ssc_part_typ.lib", fast = "build/ssc_part/gain_abstract/ssc_part_fast.lib" }
report = "build/signoff/ssc_part_gain_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssc_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top/shift.sdc"]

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
