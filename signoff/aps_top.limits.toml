kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["wk*", "pt*"]
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sel*"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 10.0

[[timing.port]]
name = ["aps*"]
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 10.0

[[timing.port]]
name = ["alarm*"]
modes = ["func"]
output_ns = [0.0, 0.330]
load_ff = 10.0

[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_slice_gbps"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 366000
