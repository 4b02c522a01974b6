# Equivalence calls, included by the Makefile after tools.mk. They stay apart from tools.mk, whose
# hash starts synthesis again.

comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis again with its inner stages, which guide the equivalence search: stage folder, then the
# words of synthesize
synthesize_stages = gatesyn tools/synth_stages.tcl $(1) $(2) $(3) $(4) $(5) $(NUM_CORES) $(6)

# Every Vt that synthesis and layout repair may place, slow corner, macros last
equivalence_libraries := $(realpath $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)

# Reference from the RTL: top, output, port to leave out, RTL files
equivalence_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(equivalence_libraries)) --remove-port $(3) \
  --findings $(2).findings -o $(2) $(4)

# Job: top. The checker runs in the job's folder, with its inputs in inputs/.
#
# core_clk is the only clock port, but axi_clk is divided from it inside, so the rule against new
# pulses on clocks and resets is off. The RTL reads past the end of an array (dbf_output), which the
# reference writes as x, so an x of the RTL may take any value. Both resets are held together for
# 8 core cycles, 4 of axi_clk.
define equivalence_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/placed.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(equivalence_libraries)))]
mode: replace
coarse_cells: true
clock: ['core_clk']
reset: {core_rst_n: 0, s_axi_aresetn: 0}
reset_cycles: 8
constants: {scan_en: 0, test_mode: 0}
golden_x: dont_care
control_rule: off
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['inputs/stages']
threads: $(NUM_CORES)
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Only exit 0 passes. The verdict line lists what the proof assumed.
equivalence_verdict = grep -o 'Verdict: .*' $(1)
