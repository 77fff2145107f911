# Range-gate stitcher: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size 31,000 cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.4

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Histogram stream from the adjacent receiver
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10

# Returns to the packer across a channel
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
load_ff = 25

# APB4
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20

# Tester timing in the scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput of one pixel per 128 cycles, from the workload run
[[goal]]
figure = "bench_pixel_cycles"
max = 128

# A tile's last return within 1,100 cycles of its last input beat
[[goal]]
figure = "bench_latency_cycles"
max = 1100
