# radar cube engine, both revisions (base and mitigation)
kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.4]

# scan capture at the shift clock, where it is timed as a mode of its own
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = ["hclk"]
modes = ["capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.4]
optional = true

# port budgets in the mission mode
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.0]

# port budgets in scan shift, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# port budgets in scan capture, as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 25]
output_pct = [0, 25]
optional = true

# drivers and loads for every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# a full cube with no ingest takes at most 26,000 cycles at two lanes and twice that at one
[[goal]]
figure = "cube_lane_cycles"
value = "bench_cube_cycles * bench_lanes"
max = 52000

# outline set at RTL freeze from the routed base area at 51.5% utilization:
# die 2,223.36 x 1,489.32 um, shared by both revisions
[[goal]]
figure = "die_area_um2"
max = 3311300
