# vp8_inter: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 100,000 cells; this is a ceiling for synthesis settings
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on an apb_clk/clk crossing or an asynchronous input: one core period
max_delay_ns = 7.8

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

# apb clock, functional, asynchronous to clk
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# header stream, east edge, beside entropy decode
[[timing.port]]
name = ["hdr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# prediction stream, east edge, beside reconstruction
[[timing.port]]
name = ["pred_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# axi4 read master, north edge, far fabric
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
load_ff = 50.0

# apb and test ports, south edge
[[timing.port]]
name = ["apb_*", "scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: mean cycles per macroblock of the sustained workload, 1080p30 at 128 MHz
[[goal]]
figure = "bench_mb_cycles"
max = 523

# outline at the freeze: cells after the scan swap and the fifteen SRAMs at 55% utilization, plus the monitor's
# 300 x 300 um keep-out, in a 1.3:1 rectangle (2899.68 x 2237.76 um die)
[[goal]]
figure = "die_area_um2"
max = 6490000
