kind = "block"
kit = "asap7"
cells = 138000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_read_interval_cycles"
max = 160

[[goal]]
figure = "die_area_um2"
max = 51963

[[goal]]
figure = "power_mw"
max = 62.0
