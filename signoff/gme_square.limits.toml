# GME block in the square slot: the specification's limits
# The shipped function at 1.1 GHz, with the 1.1 GHz part's corners,
# uncertainties, port budgets and RAM powers; only the outline and the pin
# sides differ.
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
macro_mw.fakeram7_256x256 = 1.5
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

# the slot is 224 x 224 um
[[goal]]
figure = "die_area_um2"
max = 50176
