include = ["signoff/rcc_top.limits.toml", "signoff/rcc_top.bumps.toml"]
design = "designs/rcc_top.json"

[files]
synth = "build/rcc_top/synth.v"
odb = "build/rcc_top/final.odb"
gds = "build/rcc_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hdr_rx_phy"
lef = "views/hdr_rx_phy.lef"
lib = { slow = "views/hdr_rx_phy_ss.lib", fast = "views/hdr_rx_phy_ff.lib", typical = "views/hdr_rx_phy_tt.lib" }
model = ["tb/phy_feed_pkg.sv", "tb/models/hdr_rx_phy_model.sv"]

[[macro]]
name = "rcc_tile"
lef = "build/rcc_tile/views/rcc_tile.lef"
gds = "build/rcc_tile/final.gds"
lib = { slow = "build/rcc_tile/views/rcc_tile_ss.lib", fast = "build/rcc_tile/views/rcc_tile_ff.lib", typical = "build/rcc_tile/views/rcc_tile_tt.lib" }

[[mode]]
name = "func"
sdc = ["flow/rcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcc_top.shift.sdc"]

# ports outside the host and scan budgets of their mode: clk, rst_n, scan ports in func, host ports in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan is stitched after synthesis, with a lockup latch where each chain leaves a tile,
# so the chains and their ports are compared only with scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_rst_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and enters only the two-flop reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves a tile, transparent while clk is low"
