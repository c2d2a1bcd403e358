kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = ["dec_clk"]
modes = ["func"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["fe*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["dec_llr*", "dec_valid", "dec_sob", "dec_ready"]
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk_smp", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_llr_per_kcycle"
min = 4000

[[goal]]
figure = "bench_weight_latency_qtr"
max = 64

[[goal]]
figure = "die_area_um2"
max = 4400000
