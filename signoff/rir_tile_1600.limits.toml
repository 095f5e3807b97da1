kind = "block"
kit = "asap7"
cells = 34000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_tile_latency"
max = 14

[[goal]]
figure = "die_area_um2"
min = 4770.0
max = 4770.2
