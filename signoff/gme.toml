include = "signoff/gme.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/gme/base/1_synth.v"
def = "build/flow/results/asap7/gme/base/6_final.def"
gds = "build/flow/results/asap7/gme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and eight chains stitched after the first placement"

[power]
workload = "test=workload"
