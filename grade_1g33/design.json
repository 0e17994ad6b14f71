{
 "top": "gme",
 "files": [
  "build/grade_1g33/rtl/gme.v",
  "build/grade_1g33/rtl/frame_table.v",
  "build/grade_1g33/rtl/pixel_in.v",
  "build/grade_1g33/rtl/line_buffer.v",
  "build/grade_1g33/rtl/window.v",
  "build/grade_1g33/rtl/score_pipe.v",
  "build/grade_1g33/rtl/fast_test.v",
  "build/grade_1g33/rtl/harris.v",
  "build/grade_1g33/rtl/carry_save_tree.v",
  "build/grade_1g33/rtl/nms.v",
  "build/grade_1g33/rtl/grid_select.v",
  "build/grade_1g33/rtl/keypoint_queue.v",
  "build/grade_1g33/rtl/patch_fetch.v",
  "build/grade_1g33/rtl/descriptor.v",
  "build/grade_1g33/rtl/matcher.v",
  "build/grade_1g33/rtl/match_lane.v",
  "build/grade_1g33/rtl/match_out.v",
  "build/grade_1g33/rtl/sram_256x256.v",
  "build/grade_1g33/rtl/sram_64x256.v",
  "build/grade_1g33/rtl/sram_256x32.v",
  "build/grade_1g33/rtl/clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.752,
   "target_ns": 0.752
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
  "fakeram7_256x256",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config_1g33.mk",
  "sdc": [
   "constraints/gme_1g33_func.sdc"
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
