kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# averager on 256x256 macros: each carries the bits of two 256x128 macros at the same row rate, so twice their power
[power.macro_mw]
fakeram7_256x256 = 12.0
fakeregfile_64x64 = 2.0

# word clocks and the core clock by mode
[[timing.clock]]
name = ["clk_hi"]
period_ns = 0.90353
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_hi"]
period_ns = 0.90353
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_lo"]
period_ns = 1.86182
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["clk_core"]
modes = ["func_lo"]
period_ns = 1.86182
uncertainty_ns = [0.008, 0.037]

# scan shift and the register ring
[[timing.clock]]
name = ["clk_scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_ring"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# sample bus, referred to the word clock at the pin
[[timing.port]]
name = ["adc_*"]
modes = ["func_hi"]
input_ns = [0.25, 0.407]
against = "pin"

[[timing.port]]
name = ["adc_*"]
modes = ["func_lo"]
input_ns = [0.25, 0.838]
against = "pin"

# presets and training handshake
[[timing.port]]
name = ["preset_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["train_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0, 50]
output_pct = [0, 50]

# register ring
[[timing.port]]
name = ["ring_*"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]

# scan ports, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_estimate_cycles"
max = 52000

# outline at RTL freeze: 52% starting utilization over the L gives a 310.23 x 206.82 um bounding box
[[goal]]
figure = "die_area_um2"
max = 64162

# power recovery: the high-rate workload draws no more than on release 1.5's layout (108.89 mW)
[[goal]]
figure = "power_mw"
max = 108.9
