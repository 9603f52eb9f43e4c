# rcc_tile: the checker tile, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "bench_header_rate_mps"
min = 417.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 10

# outline at the 56% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12100
