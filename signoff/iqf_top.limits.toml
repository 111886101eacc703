kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# clocks
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 8.138

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "capture"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["bb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["link*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# throughput of the sustained workload
[[goal]]
figure = "bench_payload_bits_per_frame"
min = 1920

# outline fixed at RTL freeze: 1,723.20 x 4,845.96 um, from 52% utilization in the west strip
[[goal]]
figure = "die_area_um2"
min = 8308800
max = 8350600
