{
 "top": "gme",
 "files": [
  "rtl/gme.v",
  "rtl/frame_table.v",
  "rtl/pixel_in.v",
  "rtl/line_buffer.v",
  "rtl/window.v",
  "rtl/score_pipe.v",
  "rtl/fast_test.v",
  "rtl/harris.v",
  "rtl/carry_save_tree.v",
  "rtl/nms.v",
  "rtl/grid_select.v",
  "rtl/keypoint_queue.v",
  "rtl/patch_fetch.v",
  "rtl/descriptor.v",
  "rtl/matcher.v",
  "rtl/match_lane.v",
  "rtl/match_out.v",
  "rtl/sram_256x256.v",
  "rtl/sram_64x256.v",
  "rtl/sram_256x32.v",
  "rtl/clock_gate.v"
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
   "+test=resetaxi",
   "+test=lists",
   "+test=slots",
   "+test=resets",
   "+test=packets",
   "+test=bands",
   "+test=longlist"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/gme_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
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
