{
 "top": "topaz_ctx",
 "files": [
  "rtl/lib/*.sv",
  "rtl/ctx/*.sv"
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
   "rtl/lib/*.sv",
   "rtl/top/*.sv",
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
  ]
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