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

# The ECO starts from release 1.1's final layout, which make rebuilds to its committed sums. Every
# routing and cut layer is held, and the ECO changes wires on M1 to M7 and their vias only on the
# nets under except.
[frozen]
start = "build/dbf/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
          "M9"]
except = [
  # nets of the patch, between the spare cells and the pins that they drive
  "update_done*", "status_write_n", "load_done", "irq_update_n", "irq_term_with_update_n", "read_data0_n",
  "read_data0_new", "read_data1_new", "read_data5_new", "read_data5_status",
  # nets of release 1.1 that gain a spare's input or lose a pin to the patch
  "_001442_", "_069074_", "_069127_", "_069260_", "_069328_", "_069329_", "_069370_", "_069539_", "_069557_",
  "_069560_", "_069572_", "_069582_", "_069612_", "net4422",
  # the axi_clk leaf that clocks the two spare flops, and the tie nets that the used spares leave
  "clknet_leaf_7_axi_clk", "spare_12_tie_*", "spare_13_tie_*", "spare_22_tie_*", "spare_31_tie_*",
  # a neighbour whose via at (166.6, 68.3) um the router moved to make room beside irq_enable
  "_000308_",
]
reason = """The ECO rewires 19 spare cells (eco/revision2.tcl): its own nets, the nets of release 1.1 that the
patch joins or leaves, the axi_clk leaf of the new flops and the tie nets of the spares used lose their
wires and are routed again. Detailed routing also moved one via of the untouched net _000308_."""

# Planted faults of the project's own checks, as in the base configuration, on the ECO layout and the
# patched copy. The ECO's checks run in a make of their own (eco/eco.mk), which ECO_MAKE_FLAGS reaches.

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
build = "python3 tests/cases/faults/swap_to_slvt.py build/eco/layout/final.def"
command = "make eco-check-targets ECO_MAKE_FLAGS='-o clock-report'"
says = "FAIL  SLVT share"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "scan_chain_broken"
build = "bash tests/cases/faults/break_scan_chain.sh build/eco/layout/final.v"
command = "make eco-scan-shift"
says = "scan_chains: FAIL"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "scan_flop_unclocked"
build = "python3 tests/cases/faults/stop_scan_clock.py build/eco/layout/final.v"
command = "make eco-scan-shift"
says = "scan_shift_tb: FAIL"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "input_extra_lines_before_sof"
patch = "tests/cases/faults/extra_lines_before_sof.patch"
command = "make eco-proofs"
says = "proofs: input did not pass"

[[fault]]
name = "grid_search_scale_at_first_word"
patch = "tests/cases/faults/scale_at_first_word.patch"
command = "make eco-proofs"
says = "proofs: grid_search did not pass"

# The harmonic load loses its margin, so that harmonic_ok can load 0 and the mutant 99 proof fails
[[fault]]
name = "grid_harmonic_without_margin"
build = "sed -i 's/(best_margin >= {1.b0, locked_score})/(best_score >= locked_score)/' rtl/dbf_grid_search.sv"
command = "make eco-proofs"
says = "proofs: grid_harmonic did not pass"

# The output FIFO's read pointer wraps one entry late, so that it reaches past the end of store
[[fault]]
name = "output_fifo_late_wrap"
build = "sed -i \"s/(read_ptr == 5'(SLOTS - 1))/(read_ptr == 5'(SLOTS))/\" rtl/dbf_output.sv"
command = "make eco-proofs"
says = "proofs: output_fifo did not pass"

# The ECO starts only from release 1.1's final layout
[[fault]]
name = "eco_start_not_release_1_1"
build = "echo '# changed' >> build/dbf/final.def"
command = "make -o build/dbf/final.def build/eco/layout/final.def"
says = "not release 1.1's"
needs = ["build/dbf/final.def", "build/dbf/final.v"]

# A net of the ECO script's generated list that computes another function
[[fault]]
name = "eco_net_misnamed"
build = "sed -i 's/read_irq_status     _069560_/read_irq_status     _069557_/' eco/revision2.tcl"
command = "make -o build/dbf/final.def eco-nets"
says = "eco_nets: FAIL"
needs = ["build/dbf/final.def", "build/dbf/final.v"]

# A register of the reference netlist that release 1.1 does not have
[[fault]]
name = "eco_register_renamed"
build = "sed -i 's/u_regs[.]irq_enable[[]4[]]/u_regs.irq_enable_x[4]/' build/eco/synth.v"
command = "make -o build/dbf/synth.v -o build/eco/synth.v eco-registers"
says = "compare_registers: FAIL"
needs = ["build/dbf/synth.v", "build/eco/synth.v"]

# A spare listed as used that the ECO left on its ties
[[fault]]
name = "eco_spare_listed_unused"
build = "echo spare_00_nand2x1_1 >> build/eco/layout/reports/spares_used.txt"
command = "make eco-spares"
says = "listed as used but has every input on a tie net"
needs = ["build/eco/layout/final.def", "build/eco/layout/placed.def", "build/eco/layout/reports/spares_used.txt"]

# The hand-off views are written afresh by every run, so the damage is appended to the script that
# writes them.
[[fault]]
name = "handoff_lef_cut"
build = "cat tests/cases/faults/cut_handoff_lef.tcl >> flow/handoff.tcl"
command = "make eco-handoff ECO_MAKE_FLAGS='-o clock-report'"
says = "dbf.lef lacks port"
needs = ["build/eco/layout/final.def", "build/eco/layout/final.gds"]
release = true

[[fault]]
name = "frame4k_wrong_expected"
build = "echo 'FRAME4K_FAULT := 1' >> Makefile"
command = "make eco-frame4k"
says = "FRAME4K FAIL"
release = true

# Hand-off package of release 1.2: the committed views must equal those that make eco-handoff writes
# from the ECO layout
[[rebuilt]]
committed = "handoff/dbf.lef"
built = "build/eco/layout/handoff/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_slow.lib"
built = "build/eco/layout/handoff/dbf_slow.lib"

[[rebuilt]]
committed = "handoff/dbf_fast.lib"
built = "build/eco/layout/handoff/dbf_fast.lib"

[[rebuilt]]
committed = "handoff/dbf_func.sdc"
built = "build/eco/layout/handoff/dbf_func.sdc"

[[rebuilt]]
committed = "handoff/dbf_shift.sdc"
built = "build/eco/layout/handoff/dbf_shift.sdc"

[[rebuilt]]
committed = "handoff/clock_report.txt"
built = "build/eco/layout/handoff/clock_report.txt"

[[rebuilt]]
committed = "handoff/SHA256SUMS"
built = "build/eco/layout/handoff/SHA256SUMS"

[[rebuilt]]
committed = "handoff/spares.txt"
built = "build/eco/layout/handoff/spares.txt"
