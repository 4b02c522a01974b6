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

.PHONY: all synth floorplan place cts route eco xtalk final gds picture check-floorplan check-ports clock-report early clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.def
route: $(BUILD)/routed.def
eco: $(BUILD)/eco.def
xtalk: $(BUILD)/xtalk.def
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
                    flow/spares.tcl flow/place.tcl $(SDC_FUNC)
LATER_INPUTS     := flow/config.mk flow/corners.tcl flow/common.tcl flow/clocks.tcl flow/spares.tcl \
                    $(LAYOUT_SETTINGS) $(SDC_FUNC)
CTS_INPUTS       := $(BUILD)/placed.def flow/cts.tcl flow/cts_repair.tcl $(LATER_INPUTS)
ROUTE_INPUTS     := $(BUILD)/cts.def flow/route.tcl $(LATER_INPUTS)
ECO_INPUTS       := $(BUILD)/routed.def flow/eco.tcl $(SDC_SHIFT) $(LATER_INPUTS)
XTALK_INPUTS     := $(BUILD)/eco.def flow/xtalk.tcl $(COUPLING_TERMS) $(SDC_SHIFT) $(LATER_INPUTS)
FINISH_INPUTS    := $(BUILD)/xtalk.def flow/finish.tcl $(LATER_INPUTS)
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

$(BUILD)/xtalk.stamp: $(BUILD)/eco.def FORCE
	$(call stamp,$(XTALK_INPUTS))

$(BUILD)/finish.stamp: $(BUILD)/xtalk.def FORCE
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

# The tree is built and balanced with the slow corner alone, then repaired at both corners.
$(BUILD)/cts.def: $(BUILD)/cts.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	SESSION_CORNER=slow $(call layout,flow/cts.tcl,$(LOGS)/cts.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/cts.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/cts.log); then exit 1; fi
	$(call layout,flow/cts_repair.tcl,$(LOGS)/cts_repair.log) > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/cts_repair.log; exit 1; }
	@if $(call layout_log_errors,$(LOGS)/cts_repair.log); then rm $@; exit 1; fi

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

# Repair against crosstalk: setup at SS in func, then hold at FF in func and in shift, one session each,
# the hold sessions with both corners loaded
$(BUILD)/xtalk.def: $(BUILD)/xtalk.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	for run in slow:setup:func:eco:xtalk_setup slow_fast:hold:func:xtalk_setup:xtalk_func \
	           slow_fast:hold:shift:xtalk_func:xtalk; do \
	  IFS=: read corners check mode input output <<< "$$run"; \
	  SESSION_CORNER="$${corners/_/ }" XTALK_CHECK=$$check TIMING_MODE=$$mode XTALK_IN=$(BUILD)/$$input.def \
	    XTALK_OUT=$(BUILD)/$$output.def $(call layout,flow/xtalk.tcl,$(LOGS)/xtalk_$${check}_$$mode.log) \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/xtalk_$${check}_$$mode.log; rm -f $@; exit 1; }; \
	  if $(call layout_log_errors,$(LOGS)/xtalk_$${check}_$$mode.log); then rm -f $@; exit 1; fi; \
	done
	@grep -h '^xtalk ' $(LOGS)/xtalk_setup_func.log $(LOGS)/xtalk_hold_func.log $(LOGS)/xtalk_hold_shift.log \
	  > $(REPORTS)/xtalk.txt
	@cat $(REPORTS)/xtalk.txt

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

# Crosstalk and the worst paths of the final layout, one corner a session. Both read the final DEF
# and the extracted SPEF that make final and make clock-report leave in $(BUILD), and do not
# rebuild them, so that a copied layout can be timed in a folder of its own.
.PHONY: coupling worst-paths

coupling: tools/coupling.tcl flow/corners.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	for run in slow:func slow:shift fast:func fast:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  SESSION_CORNER=$$corner TIMING_MODE=$$mode \
	    $(call layout,tools/coupling.tcl,$(LOGS)/coupling_$${corner}_$$mode.log) > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/coupling_$${corner}_$$mode.log; exit 1; }; \
	done
	cat $(REPORTS)/coupling_slow_func.txt $(REPORTS)/coupling_slow_shift.txt $(REPORTS)/coupling_fast_func.txt \
	  $(REPORTS)/coupling_fast_shift.txt > $(REPORTS)/coupling.txt
	@cat $(REPORTS)/coupling.txt

# Sign-off slack of each end near its limit, moved by the coupling change that make coupling measured
# at that end. The place-and-route timer reads the port budgets differently, so its own slack is
# not used. Run after make coupling and a sign-off run on the same layout.
SIGNOFF_TIMING ?= build/signoff/dbf/timing

# Sign-off slack of the pixel-stream port paths at SS and FF in both modes, and the block model's
# checks at in_data[19] and delays at out_data[0]. Run after a sign-off run and make handoff.
.PHONY: port-slack
port-slack: scripts/port_slack.py
	python3 scripts/port_slack.py $(SIGNOFF_TIMING) --liberty $(BUILD)/handoff/$(DESIGN_NAME)_slow.lib \
	  $(BUILD)/handoff/$(DESIGN_NAME)_fast.lib | tee $(REPORTS)/port_slack.txt

.PHONY: coupling-estimate
coupling-estimate: scripts/coupling_estimate.py
	for run in slow:func:SS:setup slow:shift:SS:setup fast:func:FF:hold fast:shift:FF:hold; do \
	  IFS=: read corner mode pvt check <<< "$$run"; \
	  python3 scripts/coupling_estimate.py --ends $(REPORTS)/coupling_$${corner}_$${mode}_ends.tsv \
	    --signoff $(SIGNOFF_TIMING)/$$mode/$$pvt/sta.tsv --check $$check --title "$$pvt $$mode $$check"; \
	done | tee $(REPORTS)/coupling_estimate.txt

# Trial of double spacing on the nets behind the in_data ports (runs/07): a layout of its own in
# $(TRIAL), extracted one corner a session and timed with coupling as make coupling does. The
# sign-off command does not read it, and make final does not build it.
TRIAL := $(BUILD)/trial

.PHONY: port-spacing-trial
port-spacing-trial: $(BUILD)/final.def flow/port_spacing.tcl scripts/clock_report.tcl tools/coupling.tcl
	@mkdir -p $(TRIAL)/logs $(TRIAL)/reports
	TRIAL=$(TRIAL) $(call layout,flow/port_spacing.tcl,$(TRIAL)/logs/port_spacing.log) > /dev/null 2>&1 \
	  || { tail -20 $(TRIAL)/logs/port_spacing.log; exit 1; }
	@if $(call layout_log_errors,$(TRIAL)/logs/port_spacing.log); then exit 1; fi
	for corner in slow fast; do \
	  SESSION_CORNER=$$corner RESULTS=$(TRIAL) REPORTS=$(TRIAL)/reports \
	    $(call openroad,scripts/clock_report.tcl,$(TRIAL)/logs/clock_report_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(TRIAL)/logs/clock_report_$$corner.log; exit 1; }; \
	done
	for run in slow:func slow:shift fast:func fast:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  SESSION_CORNER=$$corner TIMING_MODE=$$mode RESULTS=$(TRIAL) REPORTS=$(TRIAL)/reports \
	    $(call layout,tools/coupling.tcl,$(TRIAL)/logs/coupling_$${corner}_$$mode.log) > /dev/null 2>&1 \
	    || { tail -20 $(TRIAL)/logs/coupling_$${corner}_$$mode.log; exit 1; }; \
	done
	cat $(addprefix $(TRIAL)/reports/coupling_,slow_func.txt slow_shift.txt fast_func.txt fast_shift.txt) \
	  > $(TRIAL)/reports/coupling.txt
	@cat $(TRIAL)/reports/coupling.txt

# The sessions are independent, so make -j runs them side by side.
WORST_PATHS_RUNS := slow_func fast_func fast_shift slow_shift

worst-paths: $(WORST_PATHS_RUNS:%=$(REPORTS)/worst_paths_%.txt)
	cat $^ > $(REPORTS)/worst_paths.txt
	@cat $(REPORTS)/worst_paths.txt

# The open layout tool prints a script's error on its output and not in its log.
$(REPORTS)/worst_paths_%.txt: scripts/worst_paths.tcl flow/corners.tcl FORCE
	@mkdir -p $(LOGS)
	SESSION_CORNER=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(word 2,$(subst _, ,$*)) \
	  $(call openroad,scripts/worst_paths.tcl,$(LOGS)/worst_paths_$*.log) > $(LOGS)/worst_paths_$*.out 2>&1 \
	  || { tail -3 $(LOGS)/worst_paths_$*.out; exit 1; }

# Worst path of each pixel-stream port group, one corner and mode a session, on the extracted wires
# of the clock report. RESULTS and REPORTS may name a copied layout.
PORT_PATHS_RUNS := slow_func fast_func slow_shift fast_shift

# Each session takes three to four minutes, most of it reading the layout. One that runs past the limit
# is stopped and fails, since a path search that does not end would otherwise hold make for hours.
PORT_PATHS_LIMIT := 900

.PHONY: port-paths
port-paths: $(PORT_PATHS_RUNS:%=$(REPORTS)/port_paths_%.txt)
	cat $^ > $(REPORTS)/port_paths.txt
	@cat $(REPORTS)/port_paths.txt

$(REPORTS)/port_paths_%.txt: scripts/port_paths.tcl flow/corners.tcl flow/common.tcl FORCE
	@mkdir -p $(LOGS) $(REPORTS)
	SESSION_CORNER=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(word 2,$(subst _, ,$*)) \
	  timeout -k 30 $(PORT_PATHS_LIMIT) env $(call openroad,scripts/port_paths.tcl,$(LOGS)/port_paths_$*.log) \
	  > $(LOGS)/port_paths_$*.out 2>&1 \
	  || { status=$$?; tail -3 $(LOGS)/port_paths_$*.out; rm -f $@; \
	       if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	         echo "port paths: the $* session did not finish within $(PORT_PATHS_LIMIT) s and was stopped"; fi; \
	       exit 1; }

# Hold at FF in the open timer against a sign-off run's tables, with the wires read after the SDC (as in
# port-paths) or before it, and with the sign-off run's Liberty copies (mended). RESULTS and REPORTS may
# name a copied layout; SIGNOFF_TIMING must be the sign-off run on that layout.
CORRELATION_RUNS    := func_after func_before shift_after shift_before shift_before_mended
CORRELATION_LIBERTY ?= $(dir $(SIGNOFF_TIMING))liberty$(PLATFORM_DIR)/lib/NLDM

.PHONY: timer-correlation
timer-correlation: $(CORRELATION_RUNS:%=$(REPORTS)/correlation_fast_%.txt) scripts/timer_correlation.py
	for run in $(CORRELATION_RUNS); do \
	  python3 scripts/timer_correlation.py compare --signoff $(SIGNOFF_TIMING)/$${run%%_*}/FF/sta.tsv \
	    --session $(REPORTS)/correlation_fast_$$run || exit 1; \
	done > $(REPORTS)/timer_correlation.txt
	@cat $(REPORTS)/timer_correlation.txt

$(REPORTS)/correlation_ends.txt: scripts/timer_correlation.py $(SIGNOFF_TIMING)/func/FF/sta.tsv $(SIGNOFF_TIMING)/shift/FF/sta.tsv
	@mkdir -p $(REPORTS)
	python3 scripts/timer_correlation.py ends --signoff $(filter %.tsv,$^) > $@

$(REPORTS)/correlation_fast_%.txt: scripts/timer_correlation.tcl flow/corners.tcl $(REPORTS)/correlation_ends.txt
	@mkdir -p $(LOGS)
	SESSION_CORNER=fast TIMING_MODE=$(word 1,$(subst _, ,$*)) SPEF_ORDER=$(word 2,$(subst _, ,$*)) \
	  CORRELATION_ENDS=$(REPORTS)/correlation_ends.txt CORRELATION_COUNT=300 \
	  $(if $(findstring mended,$*),CORRELATION_LIBERTY=$(CORRELATION_LIBERTY)) \
	  $(call openroad,scripts/timer_correlation.tcl,$(LOGS)/correlation_fast_$*.log) \
	  > $(LOGS)/correlation_fast_$*.out 2>&1 || { tail -3 $(LOGS)/correlation_fast_$*.out; rm -f $@; exit 1; }

# Worst setup at SS and hold at FF between core_clk and axi_clk, on the extracted wires of the clock report
.PHONY: crossings
crossings: scripts/crossings.tcl flow/corners.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	for corner in slow fast; do \
	  SESSION_CORNER=$$corner $(call openroad,scripts/crossings.tcl,$(LOGS)/crossings_$$corner.log) \
	    > $(LOGS)/crossings_$$corner.out 2>&1 || { tail -5 $(LOGS)/crossings_$$corner.out; exit 1; }; \
	done
	cat $(REPORTS)/crossings_slow.txt $(REPORTS)/crossings_fast.txt > $(REPORTS)/crossings.txt
	@cat $(REPORTS)/crossings.txt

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

# The same test of the port registers on the final layout
check-ports: $(BUILD)/final.def
	PORTS_ONLY=1 PLACED_DEF=$(BUILD)/final.def $(call openroad,scripts/check_floorplan.tcl,$(LOGS)/check_ports.log) \
	  || { tail -20 $(LOGS)/check_ports.log; exit 1; }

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

# Spare cells of the final layout by group, checked against where placement fixed them. SPARES_USED
# lists those that an ECO used.
.PHONY: spares
SPARES_USED :=
SPARE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

spares: $(BUILD)/final.def $(BUILD)/placed.def scripts/spare_list.py
	python3 scripts/spare_list.py --def $(BUILD)/final.def --placed $(BUILD)/placed.def --lef $(SPARE_LEFS) \
	  --cells '$(SPARE_GROUP_CELLS)' --groups $(SPARE_GROUPS) --report $(REPORTS)/spares.txt \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# Hold buffers of the final layout by the end that each serves and by the repair stage that inserted
# them, and the scan hops by the Vt that their flops had at the clock tree's repair. It reads the final
# netlist and DEF and the DEF of each stage, and does not rebuild them, so BUILD may name a copied layout.
.PHONY: hold-buffers
HOLD_BUFFER_STAGES := cts=$(BUILD)/cts.def route=$(BUILD)/routed.def eco=$(BUILD)/eco.def xtalk=$(BUILD)/xtalk.def

hold-buffers: scripts/hold_buffers.py
	@mkdir -p $(REPORTS)
	python3 scripts/hold_buffers.py --netlist $(BUILD)/final.v --def $(BUILD)/final.def --lef $(SPARE_LEFS) \
	  --names '$(HOLD_BUFFER_NAMES)' --stage $(HOLD_BUFFER_STAGES) --hop-vt $(BUILD)/cts_tree.def \
	  --report $(REPORTS)/hold_buffers.txt --list $(REPORTS)/hold_buffers.tsv

# Hand-off views: GDS, abstract, netlist, SDC, the clock report, the spare cells, and Liberty and SPEF at
# each corner, one corner a session
.PHONY: handoff handoff-renew handoff-broken
HANDOFF        := $(BUILD)/handoff
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_VIEWS  := $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib $(DESIGN_NAME)_func.sdc \
                  $(DESIGN_NAME)_shift.sdc clock_report.txt
HANDOFF_LARGE  := $(DESIGN_NAME).gds $(DESIGN_NAME).def $(DESIGN_NAME).v $(DESIGN_NAME)_slow.spef \
                  $(DESIGN_NAME)_fast.spef
# Committed files that the layout and its large views are built from: the inputs of every stage from
# synthesis to the GDS, the design's file list and the views' script. Trials, pictures and reports are
# not among them, so a change to those leaves the committed sums standing.
HANDOFF_COMMITTED := handoff
HANDOFF_INPUTS := $(sort design.json flow/handoff.tcl \
                    $(filter-out $(BUILD)/%,$(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) \
                      $(ROUTE_INPUTS) $(ECO_INPUTS) $(XTALK_INPUTS) $(FINISH_INPUTS) $(GDS_INPUTS)))

# Slack of one SDC at one corner, one session each on the clock report's extracted wires: MODE_CORNER_KIND,
# SDC, extra variables
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_timing = SESSION_CORNER=$(call handoff_corner,$(1)) TIMING_SDC=$(2) $(3) \
  SPEF=$(RESULTS)/final_$(call handoff_corner,$(1)).spef TABLE=$(HANDOFF_TIMING)/$(1).txt \
  $(call openroad,scripts/handoff_timing.tcl,$(LOGS)/handoff_timing_$(1).log) > /dev/null 2>&1 \
  || { tail -20 $(LOGS)/handoff_timing_$(1).log; exit 1; }; \
  if $(call layout_log_errors,$(LOGS)/handoff_timing_$(1).log); then exit 1; fi

HANDOFF_PROJECT := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_TIMING)/$(mode)_$(corner)_project.txt))
HANDOFF_CHECKED := $(HANDOFF_PROJECT:_project.txt=_handoff.txt)

$(HANDOFF_TIMING)/%_project.txt:
	$(call handoff_timing,$*_project,constraints/$(firstword $(subst _, ,$*)).sdc,REFERENCES=$(HANDOFF_TIMING)/$*.references)

$(HANDOFF_TIMING)/%_handoff.txt:
	$(call handoff_timing,$*_handoff,$(HANDOFF)/$(DESIGN_NAME)_$(firstword $(subst _, ,$*)).sdc)

handoff: $(BUILD)/final.gds clock-report spares flow/handoff.tcl flow/corners.tcl scripts/check_handoff.tcl \
         scripts/handoff_timing.tcl scripts/write_handoff_sdc.tcl scripts/compare_slacks.py scripts/handoff_views.py
	rm -rf $(HANDOFF) $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF) $(HANDOFF_TIMING) $(LOGS)
	for corner in slow fast; do \
	  SESSION_CORNER=$$corner HANDOFF=$(HANDOFF) $(call layout,flow/handoff.tcl,$(LOGS)/handoff_$$corner.log) \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	  if $(call layout_log_errors,$(LOGS)/handoff_$$corner.log); then exit 1; fi; \
	done
	@# SDCs with the port budgets' references written out, from one session a mode and corner. The
	@# sessions run side by side with a thread each.
	$(MAKE) --no-print-directory -j $(NUM_CORES) BUILD=$(BUILD) NUM_CORES=1 $(HANDOFF_PROJECT)
	for mode in func shift; do \
	  tclsh scripts/write_handoff_sdc.tcl constraints/$$mode.sdc $(HANDOFF_TIMING)/$${mode}_slow.references \
	    $(HANDOFF_TIMING)/$${mode}_fast.references $(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc; \
	done
	@# Setup at SS and hold at FF under the hand-off SDCs, within 1 ps of the project's
	$(MAKE) --no-print-directory -j $(NUM_CORES) BUILD=$(BUILD) NUM_CORES=1 $(HANDOFF_CHECKED)
	failed=0; \
	for run in $(notdir $(HANDOFF_PROJECT:_project.txt=)); do \
	  python3 scripts/compare_slacks.py --label $$run $(HANDOFF_TIMING)/$${run}_project.txt \
	    $(HANDOFF_TIMING)/$${run}_handoff.txt | tee -a $(HANDOFF_TIMING)/summary.txt || failed=1; \
	done; \
	exit $$failed
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(BUILD)/final.def $(HANDOFF)/$(DESIGN_NAME).def
	cp $(REPORTS)/clock_report.txt $(HANDOFF)/clock_report.txt
	@# The spare-cell list comes with the layouts that have spares
	if [ -f $(REPORTS)/spares.txt ]; then cp $(REPORTS)/spares.txt $(HANDOFF)/spares.txt; \
	else echo "handoff: no $(REPORTS)/spares.txt, so the package has no spare-cell list"; fi
	python3 scripts/handoff_views.py header $(addprefix $(HANDOFF)/,$(filter-out %.sdc,$(HANDOFF_VIEWS))) \
	  $$(ls $(HANDOFF)/spares.txt 2> /dev/null)
	HANDOFF=$(HANDOFF) $(call openroad,scripts/check_handoff.tcl,$(LOGS)/check_handoff.log)
	python3 scripts/handoff_views.py sums --out $(HANDOFF)/SHA256SUMS --committed $(HANDOFF_COMMITTED)/SHA256SUMS \
	  $(addprefix $(HANDOFF)/,$(HANDOFF_LARGE)) --inputs $(HANDOFF_INPUTS)

# The hand-off checks on broken inputs, each of which must fail: one input budget of the func SDC 5 ps
# later, a large view whose sum moved, committed sums of other layout inputs, and a view that holds a path.
# Run after make handoff.
HANDOFF_BROKEN := $(HANDOFF_TIMING)/broken

handoff-broken:
	test -f $(HANDOFF)/SHA256SUMS || { echo "handoff-broken: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	sed 's/-max \[expr {612 + /-max [expr {617 + /' $(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  > $(HANDOFF_BROKEN)/$(DESIGN_NAME)_func.sdc
	! cmp -s $(HANDOFF)/$(DESIGN_NAME)_func.sdc $(HANDOFF_BROKEN)/$(DESIGN_NAME)_func.sdc
	$(call handoff_timing,func_slow_broken,$(HANDOFF_BROKEN)/$(DESIGN_NAME)_func.sdc)
	! python3 scripts/compare_slacks.py --label func_slow $(HANDOFF_TIMING)/func_slow_project.txt \
	  $(HANDOFF_TIMING)/func_slow_broken.txt | tail -4
	sed '3s/^[0-9a-f]/0/; 3s/^0\([0-9a-f]\)/1\1/' $(HANDOFF)/SHA256SUMS > $(HANDOFF_BROKEN)/SHA256SUMS
	! python3 scripts/handoff_views.py sums --out $(HANDOFF_BROKEN)/built.sums --committed $(HANDOFF_BROKEN)/SHA256SUMS \
	  $(addprefix $(HANDOFF)/,$(HANDOFF_LARGE)) --inputs $(HANDOFF_INPUTS)
	sed 's/^# layout inputs .*/# layout inputs $(shell printf "%064d" 0)/' $(HANDOFF)/SHA256SUMS > $(HANDOFF_BROKEN)/SHA256SUMS
	! python3 scripts/handoff_views.py sums --out $(HANDOFF_BROKEN)/built.sums --committed $(HANDOFF_BROKEN)/SHA256SUMS \
	  $(addprefix $(HANDOFF)/,$(HANDOFF_LARGE)) --inputs $(HANDOFF_INPUTS)
	sed '5s|$$| /* written in /tmp/dbf */|' $(HANDOFF)/$(DESIGN_NAME).lef > $(HANDOFF_BROKEN)/$(DESIGN_NAME).lef
	! python3 scripts/handoff_views.py header $(HANDOFF_BROKEN)/$(DESIGN_NAME).lef

# After a legitimate change of the layout: the built views and their sums become the committed ones
handoff-renew:
	test -f $(HANDOFF)/SHA256SUMS || { echo "handoff-renew: run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) SHA256SUMS) $$(ls $(HANDOFF)/spares.txt 2> /dev/null) \
	  $(HANDOFF_COMMITTED)/

# Formal proofs that the equivalent mutants change no output, one .sby file a proof
FORMAL     := build/formal
FORMAL_SBY := $(wildcard tb/formal/*.sby)
PROOF_JOBS ?= 4

.PHONY: proofs proofs-broken
proofs:
	@mkdir -p $(FORMAL)
	@test -n "$(FORMAL_SBY)" || { echo "proofs: no .sby file in tb/formal"; exit 1; }
	@rm -rf $(addprefix $(FORMAL)/,$(notdir $(FORMAL_SBY:.sby=)))
	@# The proofs run side by side, one solver each. A proof passes only on a status of PASS.
	@printf '%s\n' $(FORMAL_SBY) | xargs -P $(PROOF_JOBS) -I {} sh -c \
	  'name=$$(basename {} .sby); sby -f -d $(FORMAL)/$$name {} > $(FORMAL)/$$name.log 2>&1 || true'
	@failed=0; \
	for file in $(FORMAL_SBY); do \
	  name=$$(basename $$file .sby); \
	  if grep -q '^PASS' $(FORMAL)/$$name/status 2> /dev/null; then \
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
# which must fail. FRAME4K_AXI_RESET=1 takes every in_sof inside an AXI reset, so that the frames run
# on the defaults, whole height and searches included.
.PHONY: frame4k
FRAME4K        := build/frame4k
FRAME4K_ROWS   := 2160
FRAME4K_FRAMES := 2
FRAME4K_SEED   := 1
FRAME4K_FAULT  := 0
FRAME4K_AXI_RESET := 0
FRAME4K_FILES  := $(RTL) tb/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
                  tb/dbf_frame4k_tb.sv

frame4k: $(FRAME4K_FILES) tests/cases/generate.py model/dbf_model.py
	@mkdir -p $(FRAME4K)
	@rm -f $(FRAME4K)/summary.txt $(FRAME4K)/sim.log
	python3 tests/cases/generate.py --frame4k $(FRAME4K)/case --seed $(FRAME4K_SEED) --rows $(FRAME4K_ROWS) \
	  --frames $(FRAME4K_FRAMES) $(if $(filter 1,$(FRAME4K_FAULT)),--fault) \
	  $(if $(filter 1,$(FRAME4K_AXI_RESET)),--axi-reset) > $(FRAME4K)/generate.log 2>&1 \
	  || { tail -20 $(FRAME4K)/generate.log; exit 1; }
	@printf '%s\n' $(FRAME4K_FILES) > $(FRAME4K)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(FRAME4K)/files.f,+dir=$(FRAME4K)/case,dbf_frame4k_tb,$(FRAME4K_SEED)) > $(FRAME4K)/sim.log 2>&1 \
	  || echo "frame4k: the simulator exited with $$?" >> $(FRAME4K)/sim.log; \
	{ echo "frame4k: $(FRAME4K_FRAMES) frames of 3840x$(FRAME4K_ROWS), seed $(FRAME4K_SEED), fault $(FRAME4K_FAULT)," \
	    "in_sof in AXI reset $(FRAME4K_AXI_RESET)," \
	    "simulated in $$(( $$(date +%s) - start )) s"; \
	  cat $(FRAME4K)/generate.log; \
	  grep -E '^(FIGURE|FRAME4K FAIL|frame4k: the simulator|frame4k_tb: (search|frame [0-9]+:|[0-9]+ cycles|PASS|FAIL))' \
	    $(FRAME4K)/sim.log; } > $(FRAME4K)/summary.txt
	@cat $(FRAME4K)/summary.txt
	@grep -q '^frame4k_tb: PASS' $(FRAME4K)/sim.log

# Edges of the search length, the blanking after a frame, the core reset and the drain on small flat frames,
# in a few seconds. edges-broken runs the same testbench with every expected edge and figure one cycle off
# and passes only when the testbench reports FAIL.
.PHONY: edges edges-broken
EDGES       := build/edges
EDGES_FILES := $(RTL) tb/models/icg_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
               tb/dbf_edges_tb.sv

# Testbench run: folder, plusargs
define edges_run
	@mkdir -p $(1)
	@rm -f $(1)/summary.txt $(1)/sim.log
	@printf '%s\n' $(EDGES_FILES) > $(1)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(1)/files.f,$(2),dbf_edges_tb,1) > $(1)/sim.log 2>&1 \
	  || echo "edges: the simulator exited with $$?" >> $(1)/sim.log; \
	{ echo "edges: dbf_edges_tb$(if $(2), with $(2)), simulated in $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(check |error |edges: the simulator|dbf_edges_tb: )' $(1)/sim.log; } > $(1)/summary.txt
	@cat $(1)/summary.txt
endef

edges: $(EDGES_FILES)
	$(call edges_run,$(EDGES),)
	@grep -q '^dbf_edges_tb: PASS' $(EDGES)/sim.log

edges-broken: $(EDGES_FILES)
	$(call edges_run,$(EDGES)/broken,+fault=1)
	@grep -q '^dbf_edges_tb: FAIL' $(EDGES)/broken/sim.log

# Continuous integration: model and cases, the four-state power-up, the proofs, the testbench with its
# coverage and mutants, the flow through placement with its floorplan check, equivalence of the placed
# netlist and the early sign-off of the placed layout
ci: model-test cases-check fourstate proofs edges edges-broken bench check-floorplan equiv early

# Sign-off: the layout to GDS, then the project's own checks and the sign-off command, in this order.
# The checks run side by side with -k, so that a failing check still lets the others run and one pass
# lists every miss, and the sign-off command runs after them in any case.
.PHONY: signoff signoff-run
# The layout runs at the pinned NUM_CORES, since its results repeat exactly only at a fixed thread count,
# and the sign-off command takes SIGNOFF_CORES. SIGNOFF_ARGS passes --release or --record.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

SIGNOFF_CHECKS := check-targets check-ports scan-shift fourstate proofs equiv handoff frame4k edges

signoff:
	$(MAKE) final
	failed=0; $(MAKE) -k -j4 $(SIGNOFF_CHECKS) || failed=1; \
	$(MAKE) signoff-run || failed=1; \
	exit $$failed

signoff-run:
	signoff run signoff/dbf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD) build/signoff/dbf.early

# The README's pictures of the routed and the placed layout, copied from the build
doc/layout.png: $(REPORTS)/final.png
	cp $< $@

doc/placed.png: $(REPORTS)/placed.png
	cp $< $@
