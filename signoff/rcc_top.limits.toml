# rcc_top: PHY, spine and the four tiles

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.hdr_rx_phy = 94.5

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

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_header_rate_mps"
min = 417.0

# outline from the tile outline, the PHY and the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 96600
