# Gondalen-IMC 16-lane derivative sign-off limits

kind = "block"
kit = "asap7"

# Twice the 112,000 placed instances of the 16-lane first route
cells = 224000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Weight macros 1.5 mW, other macros 0.8 mW
[power.macro_mw]
fakeram_32x46 = 1.5
fakeregfile_32x46 = 1.5
fakeram7_256x32 = 0.8
fakeregfile_64x64 = 0.8

# Functional clocks: 1474.56 MHz and its divisions, aclk at 737.28 MHz
[[timing.clock]]
name = ["clk_pll"]
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020345]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.04069]

[[timing.clock]]
name = ["clk_s"]
modes = ["func"]
period_ns = 2.712674
uncertainty_ns = [0.008, 0.08138]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.04069]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sample ports on clk_s
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 1.22]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 1.085]

[[timing.port]]
name = ["cancel_*"]
modes = ["func"]
output_ns = [0.0, 1.355]

# Alignment strobe on clk_pll
[[timing.port]]
name = ["align_strobe"]
modes = ["func"]
input_ns = [0.0, 0.237]

# AXI4-Lite on aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.746]
output_ns = [0.0, 0.746]

# Sustained workload: one cancel sample per 12 core cycles, one update per 8 frames
[[goal]]
figure = "bench_output_interval_cycles"
max = 12

[[goal]]
figure = "bench_training_interval_frames"
max = 8

# Outline at 62% routed utilization of the derivative's cells and macros, about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 34700
