# GME block with 128-bit RAMs: the specification's limits
# The shipped function at 1.1 GHz in the 1.1 GHz part's outline and pins,
# with every 256x256 replaced by a pair of 256x128.
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
# M8 and M9 carry the chip's power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# a 256x128: 0.814 mW interpolated in width at 256 words between the 256x32
# and the 256x256, rounded up
macro_mw.fakeram_256x128 = 0.82
macro_mw.fakeram7_64x256 = 0.8
macro_mw.fakeram7_256x32 = 0.3

# core clock in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# pixel stream from the adjacent scaler
[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 0.36]

# frame-store read port
[[timing.port]]
name = "m_axi_fs_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# match stream
[[timing.port]]
name = "m_axis_match_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# sustained workload: 995 Mpixel/s at 1.1 GHz
[[goal]]
figure = "pixel_rate"
value = "bench_stream_pixels / bench_stream_cycles"
min = 0.905

# the 1.1 GHz part's outline: a die of 290.736 x 183.330 um
[[goal]]
figure = "die_area_um2"
max = 53301
