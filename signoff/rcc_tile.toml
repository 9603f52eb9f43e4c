include = "signoff/rcc_tile.limits.toml"
design = "designs/rcc_tile.json"

[files]
synth = "build/rcc_tile/synth.v"
odb = "build/rcc_tile/final.odb"
gds = "build/rcc_tile/final.gds"

# the kit's view without its power groups (make sram-liberty), since the specification gives each SRAM 2.5 mW
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["flow/rcc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcc_tile.shift.sdc"]

# the tile's own budgets, counted from the mean clock arrival, one set for all four placements; the
# loosest bounds stand under "*" and each port group tightens them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx0_*"
modes = ["func"]
input_ns = [-0.070, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx1_*"
modes = ["func"]
input_ns = [-0.070, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [-0.025, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [-0.025, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [-0.025, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [-0.025, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_ready"
modes = ["func"]
output_ns = [0.000, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_clearing"
modes = ["func"]
output_ns = [0.000, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_valid"
modes = ["func"]
output_ns = [-0.050, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_data*"
modes = ["func"]
output_ns = [-0.050, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan is stitched after synthesis, so the chains and their ports are compared only with scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["evt_data[126]", "evt_data[127]"]
reason = "record kinds stop at 3, so the top two bits of a record are always 0"

# no check reads the LRH packet length and source LID (bytes 4 to 7), the BTH byte with FECN, BECN
# and reserved bits (byte 12), or byte 24, where no field that the extractor keeps lies in any layout
[[allow]]
what = "unread_input"
names = [
  "rx0_data[56]", "rx0_data[57]", "rx0_data[58]", "rx0_data[59]", "rx0_data[60]", "rx0_data[61]", "rx0_data[62]", "rx0_data[63]",
  "rx0_data[152]", "rx0_data[153]", "rx0_data[154]", "rx0_data[155]", "rx0_data[156]", "rx0_data[157]", "rx0_data[158]", "rx0_data[159]",
  "rx0_data[192]", "rx0_data[193]", "rx0_data[194]", "rx0_data[195]", "rx0_data[196]", "rx0_data[197]", "rx0_data[198]", "rx0_data[199]",
  "rx0_data[200]", "rx0_data[201]", "rx0_data[202]", "rx0_data[203]", "rx0_data[204]", "rx0_data[205]", "rx0_data[206]", "rx0_data[207]",
  "rx0_data[208]", "rx0_data[209]", "rx0_data[210]", "rx0_data[211]", "rx0_data[212]", "rx0_data[213]", "rx0_data[214]", "rx0_data[215]",
  "rx0_data[216]", "rx0_data[217]", "rx0_data[218]", "rx0_data[219]", "rx0_data[220]", "rx0_data[221]", "rx0_data[222]", "rx0_data[223]",
  "rx1_data[56]", "rx1_data[57]", "rx1_data[58]", "rx1_data[59]", "rx1_data[60]", "rx1_data[61]", "rx1_data[62]", "rx1_data[63]",
  "rx1_data[152]", "rx1_data[153]", "rx1_data[154]", "rx1_data[155]", "rx1_data[156]", "rx1_data[157]", "rx1_data[158]", "rx1_data[159]",
  "rx1_data[192]", "rx1_data[193]", "rx1_data[194]", "rx1_data[195]", "rx1_data[196]", "rx1_data[197]", "rx1_data[198]", "rx1_data[199]",
  "rx1_data[200]", "rx1_data[201]", "rx1_data[202]", "rx1_data[203]", "rx1_data[204]", "rx1_data[205]", "rx1_data[206]", "rx1_data[207]",
  "rx1_data[208]", "rx1_data[209]", "rx1_data[210]", "rx1_data[211]", "rx1_data[212]", "rx1_data[213]", "rx1_data[214]", "rx1_data[215]",
  "rx1_data[216]", "rx1_data[217]", "rx1_data[218]", "rx1_data[219]", "rx1_data[220]", "rx1_data[221]", "rx1_data[222]", "rx1_data[223]",
]
reason = "header fields that no check reads"
