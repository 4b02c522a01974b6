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
reason = "the divider flop is clocked from the root net of the core_clk tree through delay buffers on purpose, so that the axi_clk tree behind it reaches its registers level with the core_clk registers; it only launches axi_clk and axi_clk_out, whose port timing counts from the axi_clk_out pin"

# Planted faults of the project's own checks. Each build damages a file of the copied build in place,
# and make -o keeps the layout stages from rebuilding it, so a check always sees the damaged file. The
# clock report of the layout is taken as built (-o clock-report), since the damage leaves it valid and
# making it again takes two extraction sessions.

[[fault]]
name = "floorplan_sram_turned"
build = "python3 tests/cases/faults/turn_macro.py build/dbf/placed.def"
command = "make -o build/dbf/floorplan.def -o build/dbf/placed.def check-floorplan"
says = "FAIL  macros"
needs = ["build/dbf/floorplan.def", "build/dbf/placed.def"]

[[fault]]
name = "floorplan_port_register_inward"
build = "python3 tests/cases/faults/move_port_register.py build/dbf/placed.def"
command = "make -o build/dbf/floorplan.def -o build/dbf/placed.def check-floorplan"
says = "FAIL  ports"
needs = ["build/dbf/floorplan.def", "build/dbf/placed.def"]

[[fault]]
name = "targets_all_slvt"
build = "python3 tests/cases/faults/swap_to_slvt.py build/dbf/final.def"
command = "make -o build/dbf/final.def -o clock-report check-targets"
says = "FAIL  SLVT share"
needs = ["build/dbf/final.def"]

[[fault]]
name = "scan_chain_broken"
build = "bash tests/cases/faults/break_scan_chain.sh build/dbf/final.v"
command = "make -o build/dbf/final.def scan-shift"
says = "scan_chains: FAIL"
needs = ["build/dbf/final.v"]

[[fault]]
name = "scan_flop_unclocked"
build = "python3 tests/cases/faults/stop_scan_clock.py build/dbf/final.v"
command = "make -o build/dbf/final.def scan-shift"
says = "scan_shift_tb: FAIL"
needs = ["build/dbf/final.v"]

[[fault]]
name = "input_extra_lines_before_sof"
patch = "tests/cases/faults/extra_lines_before_sof.patch"
command = "make proofs"
says = "proofs: input did not pass"

[[fault]]
name = "grid_search_scale_at_first_word"
patch = "tests/cases/faults/scale_at_first_word.patch"
command = "make proofs"
says = "proofs: grid_search did not pass"

# The winner rule subtracts its margin instead of adding it, so a smaller winner can keep a best
# margin below the locked score and the best margin proof fails
[[fault]]
name = "grid_harmonic_without_margin"
build = "sed -i 's/product} + {1/product} - {1/' rtl/dbf_grid_search.sv"
command = "make proofs"
says = "proofs: grid_harmonic did not pass"

# The output FIFO's read pointer wraps one entry late, so that it reaches past the end of store
[[fault]]
name = "output_fifo_late_wrap"
build = "sed -i \"s/(read_ptr == 5'(SLOTS - 1))/(read_ptr == 5'(SLOTS))/\" rtl/dbf_output.sv"
command = "make proofs"
says = "proofs: output_fifo did not pass"

# The hand-off views are written afresh by every run, so the damage is appended to the script that
# writes them.
[[fault]]
name = "handoff_lef_cut"
build = "cat tests/cases/faults/cut_handoff_lef.tcl >> flow/handoff.tcl"
command = "make -o build/dbf/final.def -o build/dbf/final.gds -o clock-report handoff"
says = "dbf.lef lacks port"
needs = ["build/dbf/final.def", "build/dbf/final.gds"]
release = true

[[fault]]
name = "frame4k_wrong_expected"
build = "echo 'FRAME4K_FAULT := 1' >> Makefile"
command = "make frame4k"
says = "FRAME4K FAIL"
release = true

# Hand-off package: the committed views must equal those that make handoff writes from the final layout
[[rebuilt]]
committed = "handoff/dbf.lef"
built = "build/dbf/handoff/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_slow.lib"
built = "build/dbf/handoff/dbf_slow.lib"

[[rebuilt]]
committed = "handoff/dbf_fast.lib"
built = "build/dbf/handoff/dbf_fast.lib"

[[rebuilt]]
committed = "handoff/dbf_func.sdc"
built = "build/dbf/handoff/dbf_func.sdc"

[[rebuilt]]
committed = "handoff/dbf_shift.sdc"
built = "build/dbf/handoff/dbf_shift.sdc"

[[rebuilt]]
committed = "handoff/clock_report.txt"
built = "build/dbf/handoff/clock_report.txt"

[[rebuilt]]
committed = "handoff/SHA256SUMS"
built = "build/dbf/handoff/SHA256SUMS"

[[rebuilt]]
committed = "handoff/spares.txt"
built = "build/dbf/handoff/spares.txt"
