{
 "top": "topaz_rx",
 "files": [
  "rtl/lib/clock_gate.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/trig_table.sv",
  "rtl/lib/sram_256x32.sv",
  "rtl/lib/sram_256x48.sv",
  "rtl/ctx/ctx_pkg.sv",
  "rtl/ctx/serial_divider.sv",
  "rtl/ctx/serial_multiplier.sv",
  "rtl/ctx/cordic.sv",
  "rtl/ctx/ctx_input.sv",
  "rtl/ctx/window_schedule.sv",
  "rtl/ctx/correlator.sv",
  "rtl/ctx/corr_bank.sv",
  "rtl/ctx/derotator.sv",
  "rtl/ctx/sweep_peak.sv",
  "rtl/ctx/cir_acc.sv",
  "rtl/ctx/first_path.sv",
  "rtl/ctx/ctx_ctrl.sv",
  "rtl/ctx/topaz_ctx.sv",
  "rtl/top/lane_rx.sv",
  "rtl/top/deskew.sv",
  "rtl/top/sample_buf.sv",
  "rtl/top/replica_sub.sv",
  "rtl/top/stream_bcast.sv",
  "rtl/top/scheduler.sv",
  "rtl/top/reg_port.sv",
  "rtl/top/rpt_link.sv",
  "rtl/top/topaz_rx.sv"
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
  ],
  "timescale": "1ns/1ps"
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