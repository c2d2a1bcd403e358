kind = "block"
kit = "ihp-sg13g2"
cells = 16000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 26.668
uncertainty_ns = [0.05, 0.8]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 820000
