{
 "top": "topaz_rx",
 "files": [
  "rtl/lib/*.sv",
  "rtl/ctx/*.sv",
  "rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.518,
   "target_ns": 7.518
  },
  {
   "port": "lane0_clk",
   "period_ns": 8.012,
   "target_ns": 8.012
  },
  {
   "port": "lane1_clk",
   "period_ns": 8.012,
   "target_ns": 8.012
  },
  {
   "port": "lane2_clk",
   "period_ns": 8.012,
   "target_ns": 8.012
  },
  {
   "port": "lane3_clk",
   "period_ns": 8.012,
   "target_ns": 8.012
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane0_rst_n",
   "active": "low"
  },
  {
   "port": "lane1_rst_n",
   "active": "low"
  },
  {
   "port": "lane2_rst_n",
   "active": "low"
  },
  {
   "port": "lane3_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "topaz_tb",
  "files": [
   "tb/*.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=carrier",
   "+test=slot_release",
   "+test=valid_gap",
   "+test=sweep_edges",
   "+test=index_wrap",
   "+test=replay",
   "+test=resets",
   "+test=deskew",
   "+test=retire",
   "+test=registers"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/topaz_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "topaz_ctx"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/topaz_rx/config.mk",
  "sdc": [
   "constraints/topaz_rx.func.sdc",
   "constraints/topaz_rx.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stream_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}