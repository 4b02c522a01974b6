include = "signoff/dbf.limits.toml"
design = "design.json"

[files]
synth = "build/dbf/synth.v"
def = "build/dbf/final.def"
gds = "build/dbf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
reason = "the divider flop is clocked from the root of the core_clk tree on purpose, so that the axi_clk tree behind it reaches its registers about one divider delay after core_clk; it only launches axi_clk and axi_clk_out, whose port timing counts from the axi_clk_out pin"

# Grid search within 50 cycles per histogram bin (300,000 at 4K), worst over every search of every run
[[goal]]
figure = "bench_max_search_cycles_per_bin"
max = 50
