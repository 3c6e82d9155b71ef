# nemesia-mvr: the specification's limits for release 3.0, the five-view derivative (level mvr5)

kind = "block"
kit = "ihp-sg13g2"

# planned size at five lanes is 36,500 cells (5,500 a lane); this is a ceiling of twice that
cells = 73000

[limits]
# 2% of the supply at 1.25 times the peak workload; static drop is linear in the
# load current, so the run at the workload's own power must stay within 2% / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# layer input from the abutting stream decoder
[[timing.port]]
name = "layer_*"
modes = ["func"]
input_ns = [0.0, 6.0]

# view streams to the panel interleaver
[[timing.port]]
name = "view_ready*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "view_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# control ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# a lane renders a 960-pixel view line within 1,250 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 1250

# outline frozen with the RTL: a 1.6:1 die at 52% utilization of the frozen design's cell and macro area
[[goal]]
figure = "die_area_um2"
min = 4950000
max = 4980000
