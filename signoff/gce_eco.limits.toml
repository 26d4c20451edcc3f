# Narberth-GCE ECO revision sign-off limits, as the specification states them

kind = "block"
kit = "ihp-sg13g2"
cells = 220000                      # twice the planned 110,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Ports
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Goals
[[goal]]
figure = "die_area_um2"
max = 7000000                       # the 7 mm2 cap

# Outline fixed at RTL freeze: 3,107.52 x 2,071.44 um
[[goal]]
figure = "die_area_um2"
max = 6437042

[[goal]]
figure = "macro_area_um2"
min = 1092000

[[goal]]
figure = "throughput_per_lane"
value = "bench_corrected_points_per_kcycle / bench_lanes"
min = 237.5
