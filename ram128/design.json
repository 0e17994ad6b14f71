{
 "top": "gme",
 "files": [
  "build/eco/rtl/gme.v",
  "build/eco/rtl/frame_table.v",
  "build/eco/rtl/pixel_in.v",
  "build/eco/rtl/line_buffer.v",
  "build/eco/rtl/window.v",
  "build/eco/rtl/score_pipe.v",
  "build/eco/rtl/fast_test.v",
  "build/eco/rtl/harris.v",
  "build/eco/rtl/carry_save_tree.v",
  "build/eco/rtl/nms.v",
  "build/eco/rtl/grid_select.v",
  "build/eco/rtl/keypoint_queue.v",
  "build/eco/rtl/patch_fetch.v",
  "build/eco/rtl/descriptor.v",
  "build/eco/rtl/matcher.v",
  "build/eco/rtl/match_lane.v",
  "build/eco/rtl/match_out.v",
  "ram128/sram_256x256.v",
  "build/eco/rtl/sram_64x256.v",
  "build/eco/rtl/sram_256x32.v",
  "build/eco/rtl/clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "gme_tb",
  "files": [
   "tb/gme_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 60,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=backtoback",
   "+test=wake",
   "+test=idlereset",
   "+test=resetsaxi",
   "+test=lists",
   "+test=slots",
   "+test=packets",
   "+test=bands",
   "+test=longlist",
   "+test=ratiooff"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/gme_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config_ram128.mk",
  "sdc": [
   "constraints/gme_func.sdc"
  ]
 },
 "goal": {
  "figure": "pixel_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "MoFREAK feature-extraction architecture paper, sections III.A and III.B"
  ]
 }
}
