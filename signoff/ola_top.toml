include = "signoff/ola_top.limits.toml"
design = "design.json"
# The top holds eight tiles and fourteen SRAMs: each tool gets three times its usual time.
patience = 3
# aclk is divided 2:1 from clk outside the block, with coinciding rising edges
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Register and memory offsets are of 32-bit words, and s_axi_wstrb picks the byte lanes.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite offsets address 32-bit words, so the two low address bits are not read"

# Only the ID register (0x4F4C in bits 31:16) drives the upper half of a read; the status and
# zone registers read zero there.
[[allow]]
what = "constant_output"
names = ["s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
         "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "these read-data bits are 0 in the ID register and in every other register, so they never rise"

# Synthesis maps the eight 16-bit terms of the reduction as two 64-bit words, so their registers
# are named term[0][0..63] and term[1][0..63] where the RTL has term[0..7][0..15].
[[retimed]]
registers = ["u_reduce.term*"]
reason = "synthesis stores the reduction's terms as two 64-bit words, so their registers carry other names"

[[inserted]]
# The tiles' scan_in pins, tied low in the RTL, are driven by the stitched chains. With scan_en low
# they are not read: each tile's own equivalence and RTL checks hold scan_en at 0 and pass.
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_out is tied low until then"

# constraints by mode, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ola_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ola_top.sdc"]

[files]
synth = "build/ola_top/1_synth.v"
odb = "build/ola_top/6_final.odb"
gds = "build/ola_top/6_final.gds"

# hardened tile, simulated as its RTL
[[macro]]
name = "ola_tile"
lef = "build/ola_tile/ola_tile.lef"
gds = "build/ola_tile/6_final.gds"
lib = { slow = "build/ola_tile/ola_tile_slow.lib", typical = "build/ola_tile/ola_tile_typical.lib", fast = "build/ola_tile/ola_tile_fast.lib" }
report = "build/signoff_tile/report.json"

# Budgets of the ports that the specification leaves to the implementation (constraints/ola_top.sdc
# gives the reasons), and of every port in the shift mode.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.267]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# POWER GOAL
# Release 1.1 drew 114.64 mW at TT over the workload, 54.5 mW of it in the SRAMs' 18 clock pins,
# which their views charge on every edge. With each pin gated by its macro's own strobe, the
# strobes' duty over the workload puts the block near 70 mW.
[[goal]]
figure = "power_mw"
max = 80
