# Release 1.2: register interface revision 2, made in metal on the routed layout of release 1.1
include = "signoff/dbf.limits.toml"
name = "dbf_rev2"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY: unmapped addresses read 0 and ignore writes, as the interface document states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word, so the byte address bits below the word are not decoded"

[[timing.offset]]
name = ["u_clock_div.q*"]
reason = "the divider flop is clocked from the root net of the core_clk tree through delay buffers on purpose, so that the axi_clk tree behind it reaches its registers level with the core_clk registers; it only launches axi_clk and axi_clk_out, whose port timing counts from the axi_clk_out pin"

# The ECO starts from release 1.1's final layout, which make rebuilds to its committed sums
[frozen]
start = "build/dbf/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
