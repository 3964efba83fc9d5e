kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_256x32 = 1.0
fakeregfile_32x46 = 0.5
fakeregfile_64x64 = 0.5

[[goal]]
figure = "bench_slice_gbps"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 26000
