kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# outline fixed at RTL freeze: 1,446.24 x 1,175.58 um, from 48% utilization
[[goal]]
figure = "die_area_um2"
min = 1691600
max = 1700200
