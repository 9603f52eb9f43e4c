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
