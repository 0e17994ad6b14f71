# GME block, 1.33 GHz speed grade: the specification's limits
# Same block, outline, pins, corners, uncertainties and port budgets as the
# 1.1 GHz part; only the functional clock and the RAMs' power for the IR
# analysis change.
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
# the 1.1 GHz part's RAM powers for the IR analysis (1.5, 0.8 and 0.3 mW),
# scaled by 1.33/1.1 for the faster clock and rounded up
macro_mw.fakeram7_256x256 = 1.82
macro_mw.fakeram7_64x256 = 0.97
macro_mw.fakeram7_256x32 = 0.37

# core clock in the functional mode: 1.33 GHz, for 4K at 144 frames/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.752
uncertainty_ns = [0.008, 0.025]

# scan shift, as on the 1.1 GHz part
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

# sustained workload: the same pixels per cycle as the 1.1 GHz part
[[goal]]
figure = "pixel_rate"
value = "bench_stream_pixels / bench_stream_cycles"
min = 0.905

# the 1.1 GHz part's outline: the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 53301
