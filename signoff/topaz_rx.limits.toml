kind = "block"
kit = "ihp-sg13g2"
cells = 84000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 15.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = ["lane*_i", "lane*_q", "lane*_marker", "lane*_valid"]
modes = ["func"]
input_ns = [0.4, 2.8]
against = "pin"

[[timing.port]]
name = ["rpt_valid", "rpt_data", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[goal]]
figure = "bench_stream_msps"
min = 499.0

[[goal]]
figure = "die_area_um2"
max = 7740000
