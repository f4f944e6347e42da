# Mayenite-SJC limits, from its specification
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "aclk"
modes = ["func", "capture", "bist"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk", "aclk", "tck"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_sweep_cycles"
max = 512

# Outline at RTL freeze: 63% utilization, 2:1, long side north
[[goal]]
figure = "die_area_um2"
max = 52731
