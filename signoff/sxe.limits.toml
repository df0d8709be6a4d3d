# SXE frame extrapolation engine: specification limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_256x34 = 3.5 }

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Compositor inputs
[[timing.port]]
name = "s_axis_left_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_hist_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Render engine field tiles
[[timing.port]]
name = "s_axis_field_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Display pipe outputs
[[timing.port]]
name = "m_axis_left_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_right_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register interface on the divided clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port and mode: clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput on the reference workload
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.6

# Outline fixed at RTL freeze: die 250.56 by 157.68 um, from 54% starting utilization at about 1.6:1
[[goal]]
figure = "die_area_um2"
min = 39508
max = 39509
