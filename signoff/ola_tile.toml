include = "signoff/ola_tile.limits.toml"
design = "designs/ola_tile.json"

# memories of the top, simulated by the top's bench around the tile
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_out is tied low until then"

# constraints by mode, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ola_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ola_tile.sdc"]

[files]
synth = "build/ola_tile/1_synth.v"
odb = "build/ola_tile/6_final.odb"
gds = "build/ola_tile/6_final.gds"

# Port budgets of the tile: every port meets a register of the top, and each side of the
# boundary gets 40% of the period (the plan's floorplan section derives it).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
