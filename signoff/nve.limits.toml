# Catbird-NVE nulling-vector engine: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Channel input from the channel estimator, west
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Vector output to the detector, east
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Register ring, north
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan ports, against the clock of each mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports while shifting, and resets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one tone per 96 core cycles at the planned size
[[goal]]
figure = "bench_tone_interval_cycles"
max = 96

# Outline of revision A at 50 % utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4860000
