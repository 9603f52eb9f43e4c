include = "signoff/rcc_tile.limits.toml"
design = "designs/rcc_tile.json"

[files]
synth = "build/rcc_tile/synth.v"
odb = "build/rcc_tile/final.odb"
gds = "build/rcc_tile/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/rcc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcc_tile.shift.sdc"]

# the tile's own budget: half the period each side of a port, counted from the mean clock arrival,
# one set for all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
