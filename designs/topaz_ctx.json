{
 "top": "topaz_ctx",
 "files": [
  "rtl/lib/clock_gate.sv",
  "rtl/lib/trig_table.sv",
  "rtl/lib/sram_256x32.sv",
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
  "rtl/ctx/topaz_ctx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.518,
   "target_ns": 7.518
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "topaz_tb",
  "files": [
   "rtl/lib/sync_2ff.sv",
   "rtl/lib/reset_sync.sv",
   "rtl/lib/sram_256x48.sv",
   "rtl/top/lane_rx.sv",
   "rtl/top/deskew.sv",
   "rtl/top/sample_buf.sv",
   "rtl/top/replica_sub.sv",
   "rtl/top/stream_bcast.sv",
   "rtl/top/scheduler.sv",
   "rtl/top/reg_port.sv",
   "rtl/top/rpt_link.sv",
   "rtl/top/topaz_rx.sv",
   "tb/*.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_ctx0",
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
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/topaz_ctx/config.mk",
  "sdc": [
   "constraints/topaz_ctx.func.sdc",
   "constraints/topaz_ctx.shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}