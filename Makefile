# Solapur-DBF: synthesis and layout from netlist to GDS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
include tools/equiv.mk

BUILD    := build/dbf
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

export FLOW_DIR      := flow
export RESULTS       := $(BUILD)
export REPORTS
export SDC_FUNC
export SDC_SHIFT
export SYNTH_NETLIST := $(BUILD)/synth.v
export NUM_CORES

.PHONY: all synth floorplan place cts route eco final gds picture check-floorplan clock-report early clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.def
route: $(BUILD)/routed.def
eco: $(BUILD)/eco.def
final: $(BUILD)/final.gds
gds: $(BUILD)/final.gds
picture: $(REPORTS)/placed.png $(REPORTS)/final.png

# A stage runs again only when the content of its inputs changes. Each stamp holds the hash of
# those inputs and is rewritten only when the hash moves.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC)
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/config.mk flow/views.tcl flow/common.tcl flow/floorplan.tcl \
                    flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(SDC_FUNC)
PLACE_INPUTS     := $(BUILD)/floorplan.def flow/config.mk flow/views.tcl flow/common.tcl flow/scan.tcl \
                    flow/place.tcl $(SDC_FUNC)
LATER_INPUTS     := flow/config.mk flow/corners.tcl flow/common.tcl flow/clocks.tcl $(LAYOUT_SETTINGS) \
                    $(SDC_FUNC)
CTS_INPUTS       := $(BUILD)/placed.def flow/cts.tcl $(LATER_INPUTS)
ROUTE_INPUTS     := $(BUILD)/cts.def flow/route.tcl $(LATER_INPUTS)
ECO_INPUTS       := $(BUILD)/routed.def flow/eco.tcl $(SDC_SHIFT) $(LATER_INPUTS)
FINISH_INPUTS    := $(BUILD)/eco.def flow/finish.tcl $(LATER_INPUTS)
GDS_INPUTS       := $(BUILD)/final.def flow/gds.py flow/config.mk

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/cts.stamp: $(BUILD)/placed.def FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/route.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD)/eco.stamp: $(BUILD)/routed.def FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/finish.stamp: $(BUILD)/eco.def FORCE
	$(call stamp,$(FINISH_INPUTS))

$(BUILD)/gds.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(GDS_INPUTS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call synthesize,$(DESIGN_NAME),$(SDC_FUNC),$@,$(REPORTS),$(RTL)) > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@if $(call synthesis_log_errors,$(LOGS)/synth.log); then rm $@; exit 1; fi

$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/floorplan.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/floorplan.log); then rm $@; exit 1; fi

$(BUILD)/placed.def: $(BUILD)/place.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/place.tcl,$(LOGS)/place.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/place.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/place.log); then rm $@; exit 1; fi

$(BUILD)/cts.def: $(BUILD)/cts.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/cts.tcl,$(LOGS)/cts.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/cts.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/cts.log); then rm $@; exit 1; fi

$(BUILD)/routed.def: $(BUILD)/route.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/route.tcl,$(LOGS)/route.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/route.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/route.log); then rm $@; exit 1; fi

# Hold repair in shift on the routed layout
$(BUILD)/eco.def: $(BUILD)/eco.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/eco.tcl,$(LOGS)/eco.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/eco.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/eco.log); then rm $@; exit 1; fi

# The final DEF and netlist come from one run, so the netlist has no rule of its own.
$(BUILD)/final.def: $(BUILD)/finish.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/finish.tcl,$(LOGS)/finish.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/finish.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/finish.log); then rm $@; exit 1; fi

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call gds_merge,flow/gds.py,$(BUILD)/final.def,$@) > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }

# Insertion delay, skew and SRAM clock timing of the final layout
# One corner a session, since with both loaded axi_clk takes slow delays at the fast corner.
clock-report: $(BUILD)/final.def scripts/clock_report.tcl flow/corners.tcl
	for corner in slow fast; do \
	  SESSION_CORNER=$$corner $(call openroad,scripts/clock_report.tcl,$(LOGS)/clock_report_$$corner.log) \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	done
	cat $(REPORTS)/clock_report_slow.txt $(REPORTS)/clock_report_fast.txt > $(REPORTS)/clock_report.txt
	@cat $(REPORTS)/clock_report.txt

# Targets that the sign-off command does not measure, held against the final layout
.PHONY: check-targets
TARGETS_DEF      := $(BUILD)/final.def
FLOORPLAN_REPORT := $(REPORTS)/floorplan.txt
CLOCK_REPORT     := $(REPORTS)/clock_report.txt

check-targets: clock-report scripts/check_targets.py
	python3 scripts/check_targets.py --def $(TARGETS_DEF) --floorplan $(FLOORPLAN_REPORT) \
	  --clock-report $(CLOCK_REPORT) --hold-buffer-names '$(HOLD_BUFFER_NAMES)'

$(REPORTS)/placed.png: $(BUILD)/placed.def flow/views.tcl flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIRES=0 $(call openroad,flow/picture.tcl,$(LOGS)/picture.log) \
	  > /dev/null 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

$(REPORTS)/final.png: $(BUILD)/final.def flow/views.tcl flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIRES=1 $(call openroad,flow/picture.tcl,$(LOGS)/picture_final.log) \
	  > /dev/null 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }

check-floorplan: $(BUILD)/floorplan.def $(BUILD)/placed.def
	$(call openroad,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log) \
	  || { tail -20 $(LOGS)/check_floorplan.log; exit 1; }

early: $(BUILD)/placed.def
	signoff run signoff/dbf.toml -j $(NUM_CORES) --early $(BUILD)/placed.def

# Equivalence of the placed netlist with the RTL, with scan held off
EQUIV         := build/equiv
EQUIV_RUN     := $(EQUIV)/placed
EQUIV_NETLIST := $(BUILD)/placed.v

# The checker refuses a path through a link, as build/ is, and inputs in its own folder.
.PHONY: equiv fourstate
equiv: $(BUILD)/placed.def $(EQUIV)/synth/synth.v | $(EQUIV_RUN)/inputs
	$(call equivalence_reference,$(DESIGN_NAME),$(EQUIV_RUN)/inputs/ref.v,scan_out,$(RTL)) \
	  > $(EQUIV_RUN)/ref.log 2>&1 || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }
	python3 scripts/drop_ports.py --top $(DESIGN_NAME) --port scan_out $(EQUIV_NETLIST) \
	  $(EQUIV_RUN)/inputs/placed.v
	$(file >$(EQUIV_RUN)/job.yaml,$(call equivalence_job,$(DESIGN_NAME)))
	@cd "$$(realpath $(EQUIV_RUN))" && if $(call equivalence,job.yaml) > run.log 2>&1; then \
	  $(call equivalence_verdict,run.log); \
	else \
	  $(call equivalence_verdict,run.log) || tail -20 run.log; exit 1; \
	fi

$(EQUIV_RUN)/inputs:
	mkdir -p $@

# A second synthesis keeps the stages that guide the search. It must give the flow's netlist, or the
# stages describe another one.
$(EQUIV)/synth/synth.v: $(BUILD)/synth.v tools/synth_stages.tcl | $(EQUIV_RUN)/inputs
	@mkdir -p $(@D)
	@rm -rf $(EQUIV_RUN)/inputs/stages
	$(call synthesize_stages,$(EQUIV_RUN)/inputs/stages,$(DESIGN_NAME),$(SDC_FUNC),$@,$(@D)/reports,$(RTL)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(BUILD)/synth.v || { echo "equiv: the second synthesis differs from $(BUILD)/synth.v"; rm $@; exit 1; }

# Four-state power-up of the RTL
FOURSTATE       := $(EQUIV)/fourstate
FOURSTATE_FILES := $(RTL) tb/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
                   tb/fourstate_tb.sv

fourstate: $(FOURSTATE_FILES)
	@mkdir -p $(FOURSTATE)
	@printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE)/files.f
	$(call simulate,$(FOURSTATE)/files.f,,fourstate_tb,1) > $(FOURSTATE)/sim.log 2>&1 \
	  || { tail -20 $(FOURSTATE)/sim.log; exit 1; }
	@grep 'fourstate_tb: PASS' $(FOURSTATE)/sim.log

# Scan shift through every chain of the routed netlist
SCAN         := build/scan
SCAN_NETLIST := $(BUILD)/final.v
SCAN_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                $(PLATFORM_DIR)/verilog/stdcell/empty.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
SCAN_TRACE   := python3 scripts/scan_chains.py --models $(SCAN_MODELS)

.PHONY: scan-shift scan-shift-broken
scan-shift: $(BUILD)/final.def scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN)
	$(SCAN_TRACE) --report $(REPORTS)/scan_chains.txt --summary $(SCAN)/chains.txt --plusargs $(SCAN)/chains.f \
	  --wrappers $(SCAN)/vt_cells.v --netlist $(SCAN_NETLIST)
	@printf '%s\n' $(SCAN_MODELS) $(SCAN)/vt_cells.v $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN)/files.f
	@cat $(SCAN)/chains.f >> $(SCAN)/files.f
	$(call simulate_netlist,$(SCAN)/files.f,,scan_shift_tb,1) > $(SCAN)/sim.log 2>&1 \
	  || { tail -20 $(SCAN)/sim.log; exit 1; }
	@grep -B1 'scan_shift_tb: PASS' $(SCAN)/sim.log

# The same checks on broken inputs, each of which must fail: chain 5 with one flop left out, a
# missing netlist and a cut one. The simulation runs last, with the chains of the good netlist,
# so this target ends in its failure.
scan-shift-broken: $(BUILD)/final.def scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN)/broken
	$(SCAN_TRACE) --plusargs $(SCAN)/broken/chains.f --wrappers $(SCAN)/broken/vt_cells.v \
	  --break-chain 5 --write $(SCAN)/broken/final.v --netlist $(SCAN_NETLIST)
	! $(SCAN_TRACE) --report $(REPORTS)/scan_chains.txt --netlist $(SCAN)/broken/final.v
	! $(SCAN_TRACE) --netlist $(SCAN)/broken/missing.v
	@head -c 4000000 $(SCAN_NETLIST) > $(SCAN)/broken/cut.v
	! $(SCAN_TRACE) --netlist $(SCAN)/broken/cut.v
	@printf '%s\n' $(SCAN_MODELS) $(SCAN)/broken/vt_cells.v $(SCAN)/broken/final.v tb/scan_shift_tb.sv \
	  > $(SCAN)/broken/files.f
	@cat $(SCAN)/broken/chains.f >> $(SCAN)/broken/files.f
	$(call simulate_netlist,$(SCAN)/broken/files.f,,scan_shift_tb,1) > $(SCAN)/broken/sim.log 2>&1 \
	  || { grep -m 4 'scan_shift_tb:' $(SCAN)/broken/sim.log; grep 'FAIL' $(SCAN)/broken/sim.log; exit 1; }

# Hand-off views: GDS, abstract, netlist, SDC, the clock report, and Liberty and SPEF at each corner,
# one corner a session
.PHONY: handoff
HANDOFF := $(BUILD)/handoff

handoff: $(BUILD)/final.gds clock-report flow/handoff.tcl flow/corners.tcl scripts/check_handoff.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(LOGS)
	for corner in slow fast; do \
	  SESSION_CORNER=$$corner HANDOFF=$(HANDOFF) $(call layout,flow/handoff.tcl,$(LOGS)/handoff_$$corner.log) \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	  if $(call layout_log_errors,$(LOGS)/handoff_$$corner.log); then exit 1; fi; \
	done
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(SDC_FUNC) $(HANDOFF)/$(DESIGN_NAME)_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF)/$(DESIGN_NAME)_shift.sdc
	cp $(REPORTS)/clock_report.txt $(HANDOFF)/clock_report.txt
	HANDOFF=$(HANDOFF) $(call openroad,scripts/check_handoff.tcl,$(LOGS)/check_handoff.log)

# Formal proofs that the two surviving mutants are equivalent, one .sby file a proof
FORMAL     := build/formal
FORMAL_SBY := $(wildcard tb/formal/*.sby)

.PHONY: proofs proofs-broken
proofs:
	@mkdir -p $(FORMAL)
	@test -n "$(FORMAL_SBY)" || { echo "proofs: no .sby file in tb/formal"; exit 1; }
	@failed=0; \
	for file in $(FORMAL_SBY); do \
	  name=$$(basename $$file .sby); \
	  if sby -f -d $(FORMAL)/$$name $$file > $(FORMAL)/$$name.log 2>&1 \
	     && grep -q '^PASS' $(FORMAL)/$$name/status; then \
	    grep -h 'DONE' $(FORMAL)/$$name.log; \
	  else \
	    echo "proofs: $$name did not pass"; tail -8 $(FORMAL)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The line buffer proof without its environment rule, which must fail
proofs-broken:
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/line_buffer_without_rule tb/formal/line_buffer.sby without_rule \
	  > $(FORMAL)/line_buffer_without_rule.log 2>&1 \
	  || { grep -E 'failed assertion|DONE' $(FORMAL)/line_buffer_without_rule.log; exit 1; }

# Model, cases and testbench
.PHONY: model-test cases-check bench ci
model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases-check:
	python3 tests/cases/generate.py --check

bench:
	signoff run signoff/dbf.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants

# Two whole 3840x2160 frames against the model, outside CI, in about two minutes, most of them in the
# generator. FRAME4K_ROWS=64 runs a slice, and FRAME4K_FAULT=1 plants a wrong pixel and a wrong pitch,
# which must fail.
.PHONY: frame4k
FRAME4K        := build/frame4k
FRAME4K_ROWS   := 2160
FRAME4K_FRAMES := 2
FRAME4K_SEED   := 1
FRAME4K_FAULT  := 0
FRAME4K_FILES  := $(RTL) tb/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
                  tb/dbf_frame4k_tb.sv

frame4k: $(FRAME4K_FILES) tests/cases/generate.py model/dbf_model.py
	@mkdir -p $(FRAME4K)
	@rm -f $(FRAME4K)/summary.txt $(FRAME4K)/sim.log
	python3 tests/cases/generate.py --frame4k $(FRAME4K)/case --seed $(FRAME4K_SEED) --rows $(FRAME4K_ROWS) \
	  --frames $(FRAME4K_FRAMES) $(if $(filter 1,$(FRAME4K_FAULT)),--fault) > $(FRAME4K)/generate.log 2>&1 \
	  || { tail -20 $(FRAME4K)/generate.log; exit 1; }
	@printf '%s\n' $(FRAME4K_FILES) > $(FRAME4K)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(FRAME4K)/files.f,+dir=$(FRAME4K)/case,dbf_frame4k_tb,$(FRAME4K_SEED)) > $(FRAME4K)/sim.log 2>&1 \
	  || echo "frame4k: the simulator exited with $$?" >> $(FRAME4K)/sim.log; \
	{ echo "frame4k: $(FRAME4K_FRAMES) frames of 3840x$(FRAME4K_ROWS), seed $(FRAME4K_SEED), fault $(FRAME4K_FAULT)," \
	    "simulated in $$(( $$(date +%s) - start )) s"; \
	  cat $(FRAME4K)/generate.log; \
	  grep -E '^(FIGURE|FRAME4K FAIL|frame4k: the simulator|frame4k_tb: (search|frame [0-9]+:|[0-9]+ cycles|PASS|FAIL))' \
	    $(FRAME4K)/sim.log; } > $(FRAME4K)/summary.txt
	@cat $(FRAME4K)/summary.txt
	@grep -q '^frame4k_tb: PASS' $(FRAME4K)/sim.log

# Continuous integration: model and cases, the testbench with its coverage and mutants, the flow through placement
# with its floorplan check, equivalence of the placed netlist, the four-state power-up and the early
# sign-off of the placed layout
ci: model-test cases-check fourstate proofs bench check-floorplan equiv early

# Sign-off: the layout to GDS, then the project's own checks and the sign-off command, in this
# order. They run with -k so that a failing check still lets the others run and one pass lists
# every miss.
.PHONY: signoff signoff-run
signoff:
	$(MAKE) final
	$(MAKE) -k -j1 check-targets scan-shift fourstate proofs handoff signoff-run

signoff-run:
	signoff run signoff/dbf.toml -j $(NUM_CORES)

clean:
	rm -rf $(BUILD) build/signoff/dbf.early

# The README's picture of the routed layout, copied from the build
doc/layout.png: $(REPORTS)/final.png
	cp $< $@
