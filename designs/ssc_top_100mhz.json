{
 "top": "ssc_top",
 "files": [
  "rtl/ssc_clock_gate.sv",
  "rtl/ssc_sram_2048x64.sv",
  "rtl/ssc_deal_in.sv",
  "rtl/ssc_sweep_store.sv",
  "rtl/ssc_interp.sv",
  "rtl/ssc_classify.sv",
  "rtl/ssc_hist_ctrl.sv",
  "rtl/ssc_inflight.sv",
  "rtl/ssc_filter.sv",
  "rtl/ssc_bist_port.sv",
  "rtl/ssc_part.sv",
  "rtl/ssc_bearing_map.sv",
  "rtl/ssc_deal.sv",
  "rtl/ssc_input_stage.sv",
  "rtl/ssc_mbist_ctrl.sv",
  "rtl/ssc_merge.sv",
  "rtl/ssc_reset_sync.sv",
  "rtl/ssc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ssc_tb",
  "files": [
   "tb/ssc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=samebin",
   "+test=gaps",
   "+test=config",
   "+test=steps",
   "+test=scale",
   "+test=reset",
   "+test=classes",
   "+test=testmode",
   "+test=bist",
   "+test=bistfault +sram_stuck",
   "+test=bistfault +sram_alias"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ssc_model.py",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist",
  "ssc_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ssc_top/config.mk",
  "sdc": [
   "constraints/ssc_top/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
