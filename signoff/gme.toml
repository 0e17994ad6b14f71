include = "signoff/gme.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/gme.v"
def = "build/flow/results/asap7/gme/base/6_final.def"
gds = "build/flow/results/asap7/gme/base/6_final.gds"

# drivers and loads as the integration notes state
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# the reset and scan pins sit beside the pixel stream on the west edge
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# the tester's budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
# bumps 50 um apart on each rail, fed at the nearest m9 strap of their rail
sources.VDD = [["M9", 52.56, 16.665], ["M9", 95.76, 16.665], ["M9", 138.96, 16.665], ["M9", 203.76, 16.665], ["M9", 246.96, 16.665], ["M9", 268.56, 16.665], ["M9", 52.56, 66.665], ["M9", 95.76, 66.665], ["M9", 138.96, 66.665], ["M9", 203.76, 66.665], ["M9", 246.96, 66.665], ["M9", 268.56, 66.665], ["M9", 52.56, 116.665], ["M9", 95.76, 116.665], ["M9", 138.96, 116.665], ["M9", 203.76, 116.665], ["M9", 246.96, 116.665], ["M9", 268.56, 116.665], ["M9", 52.56, 166.665], ["M9", 95.76, 166.665], ["M9", 138.96, 166.665], ["M9", 203.76, 166.665], ["M9", 246.96, 166.665], ["M9", 268.56, 166.665]]
sources.VSS = [["M9", 27.76, 41.665], ["M9", 70.96, 41.665], ["M9", 114.16, 41.665], ["M9", 178.96, 41.665], ["M9", 222.16, 41.665], ["M9", 265.36, 41.665], ["M9", 27.76, 91.665], ["M9", 70.96, 91.665], ["M9", 114.16, 91.665], ["M9", 178.96, 91.665], ["M9", 222.16, 91.665], ["M9", 265.36, 91.665], ["M9", 27.76, 141.665], ["M9", 70.96, 141.665], ["M9", 114.16, 141.665], ["M9", 178.96, 141.665], ["M9", 222.16, 141.665], ["M9", 265.36, 141.665]]

# read requests are whole 32-byte beats of one or two beats, so the low address
# bits, the size, the burst type and the upper length bits are fixed
[[allow]]
what = "constant_output"
names = ["m_axi_fs_araddr[0]", "m_axi_fs_araddr[1]", "m_axi_fs_araddr[2]", "m_axi_fs_araddr[3]", "m_axi_fs_araddr[4]",
         "m_axi_fs_arlen[1]", "m_axi_fs_arlen[2]", "m_axi_fs_arlen[3]", "m_axi_fs_arlen[4]", "m_axi_fs_arlen[5]", "m_axi_fs_arlen[6]", "m_axi_fs_arlen[7]",
         "m_axi_fs_arsize[0]", "m_axi_fs_arsize[1]", "m_axi_fs_arsize[2]", "m_axi_fs_arburst[0]", "m_axi_fs_arburst[1]"]
reason = "the read port issues INCR bursts of one or two 32-byte beats at 32-byte aligned addresses (interface description, frame-store read port)"

# the patch fetch counts its beats, so the last-beat flag is not needed
[[allow]]
what = "unread_input"
names = ["m_axi_fs_rlast"]
reason = "the patch fetch counts the beats of each burst itself; rlast is not needed (interface description, frame-store read port)"
