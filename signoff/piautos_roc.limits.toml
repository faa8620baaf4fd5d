kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["region_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["backbone_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_link_words_per_kcycle"
min = 3960

[[goal]]
figure = "bench_hit_words_per_kcycle"
min = 3900

[[goal]]
figure = "bench_degraded_link_words_per_kcycle"
min = 2970

[[goal]]
figure = "bench_degraded_hit_words_per_kcycle"
min = 2920

[[goal]]
figure = "bench_first_symbol_latency_cycles"
max = 12

[[goal]]
figure = "bench_backbone_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
max = 5617100

[[goal]]
figure = "die_width_um"
max = 4105.0

[[goal]]
figure = "die_height_um"
max = 1368.4
