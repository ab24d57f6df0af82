kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 122.19
uncertainty_ns = [0.05, 3.666]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["aid_*", "rpt_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_spare_pct"
min = 16.0

[[goal]]
figure = "bench_overruns"
max = 0

[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3700000

[[goal]]
figure = "power_mw"
max = 32.0
