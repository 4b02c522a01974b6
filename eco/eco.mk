# Release 1.2: register interface revision 2 as a metal-only change of release 1.1's routed layout.
# rtl/, model/ and tb/ stay as release 1.1 has them. The patches in eco/ are applied to a copy in
# $(ECO_SRC), which the reference synthesis, the testbench and the ECO's sign-off read.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_LAYOUT  := $(ECO)/layout
ECO_CASES   := $(ECO)/cases
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/formal.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# The checks of the ECO layout run in a make of their own whose build folder is $(ECO_LAYOUT). Its
# layout is taken as built, so that no stage of release 1.1's flow runs there.
ifneq ($(BUILD),$(ECO_LAYOUT))

# The copy is remade when the content of the frozen sources or of a patch changes
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tb/formal/*)) $(ECO_PATCHES) \
                     design.json eco/design.py

.PHONY: eco-source eco-synth eco-registers eco-bench-revision1 eco-mutants
eco-source: $(ECO)/design.json $(ECO)/cases.log

$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS))

$(ECO)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > /dev/null \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design.py design.json $(ECO_SRC) $@ --cases $(ECO_CASES)

# The patched testbench reads its cases from $(ECO_CASES), which the generator writes from the
# patched model. Revision 2 changes the expected ID and IRQ_ENABLE of the registers case and adds
# UPDATE_DONE checks, while tests/cases stays as release 1.1's testbench reads it.
$(ECO)/cases.stamp: $(ECO)/design.json FORCE
	$(call stamp,tests/cases/generate.py $(ECO_SRC)/model/dbf_model.py)

$(ECO)/cases.log: $(ECO)/cases.stamp
	rm -rf $(ECO_CASES)
	python3 tests/cases/generate.py --model $(ECO_SRC)/model --out $(ECO_CASES) > $@ 2>&1 || { cat $@; exit 1; }

# Reference netlist: the patched RTL through the same synthesis script and settings
ECO_SYNTH_INPUTS := $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC)

eco-synth: $(ECO)/synth.v

$(ECO)/synth.stamp: $(ECO)/design.json FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS))

$(ECO)/synth.v: $(ECO)/synth.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(call synthesize,$(DESIGN_NAME),$(SDC_FUNC),$@,$(ECO)/reports,$(ECO_RTL)) > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@if $(call synthesis_log_errors,$(ECO)/logs/synth.log); then rm $@; exit 1; fi

# Its registers differ from release 1.1's by exactly the two new flops
ECO_NEW_REGISTERS := u_regs.irq_status[5]$$_SDFF_PP0_ u_regs.irq_enable[5]$$_SDFF_PP0_

eco-registers: $(BUILD)/synth.v $(ECO)/synth.v scripts/compare_registers.py
	python3 scripts/compare_registers.py $(BUILD)/synth.v $(ECO)/synth.v --added $(addprefix ',$(addsuffix ',$(ECO_NEW_REGISTERS)))

# The ECO on release 1.1's final layout, which must be the one that release 1.1 signed off
ECO_LAYOUT_INPUTS := $(BUILD)/final.def eco/revision2.tcl eco/release-1.1-def.sha256 scripts/eco_nets.py \
                     $(LATER_INPUTS)
ECO_NETS          = python3 scripts/eco_nets.py --netlist $(BUILD)/final.v --script eco/revision2.tcl \
                      --liberty $(PLATFORM_DIR)/lib/NLDM

.PHONY: eco-layout eco-nets eco-final
eco-layout: $(ECO_LAYOUT)/final.gds
eco-final: eco-source eco-synth eco-layout

# The function of each net that synthesis named and the ECO script relies on
eco-nets: $(BUILD)/final.def
	$(ECO_NETS)

$(ECO_LAYOUT)/eco.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

# The placement and the scan chains are release 1.1's, so its placed DEF, floorplan report and chain
# report stand for the ECO layout's.
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco.stamp
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@sum=$$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat eco/release-1.1-def.sha256)" ]; then \
	  echo "eco: $(BUILD)/final.def has sum $$sum, not release 1.1's $$(cat eco/release-1.1-def.sha256)"; exit 1; \
	fi
	$(ECO_NETS) > $(ECO_LAYOUT)/reports/eco_nets.txt || { cat $(ECO_LAYOUT)/reports/eco_nets.txt; exit 1; }
	ECO_START=$(BUILD)/final.def ECO_OUT=$(ECO_LAYOUT) ECO_REPORTS=$(ECO_LAYOUT)/reports \
	  ECO_REPORT=$(ECO_LAYOUT)/reports/eco_revision2.txt ECO_USED=$(ECO_LAYOUT)/reports/spares_used.txt \
	  SESSION_CORNER=slow $(call layout,eco/revision2.tcl,$(ECO_LAYOUT)/logs/eco_revision2.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/eco_revision2.log; rm -f $@; exit 1; }
	@if $(call layout_log_errors,$(ECO_LAYOUT)/logs/eco_revision2.log); then rm $@; exit 1; fi
	cp $(BUILD)/placed.def $(ECO_LAYOUT)/placed.def
	cp $(BUILD)/reports/floorplan.txt $(BUILD)/reports/scan_chains.txt $(ECO_LAYOUT)/reports/
	@cat $(ECO_LAYOUT)/reports/eco_revision2.txt

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py flow/config.mk
	$(call gds_merge,flow/gds.py,$<,$@) > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# The project's own checks on the ECO layout and the patched sources
ECO_HANDOFF_INPUTS := eco/revision2.tcl eco/release-1.1-def.sha256 scripts/eco_nets.py
ECO_MAKE_FLAGS :=
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_MAKE_FLAGS) BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/final.gds \
  -o $(ECO_LAYOUT)/placed.def SCAN=$(ECO)/scan \
  SPARES_USED=$(ECO_LAYOUT)/reports/spares_used.txt HANDOFF_COMMITTED=handoff \
  HANDOFF_EXTRA_INPUTS="$(ECO_HANDOFF_INPUTS)"

.PHONY: eco-check-targets eco-check-ports eco-scan-shift eco-spares eco-handoff eco-handoff-renew eco-clock-report \
        eco-fourstate eco-frame4k eco-proofs eco-coupling eco-coupling-estimate eco-port-paths eco-model-test

eco-check-targets eco-check-ports eco-scan-shift eco-spares eco-handoff eco-handoff-renew eco-clock-report \
eco-coupling eco-port-paths: eco-%:
	$(ECO_MAKE) $*

# Sign-off slack at the ends that the ECO reaches, against a sign-off run of release 1.1. Run after
# both sign-off runs.
ECO_BASE_TIMING := build/signoff/dbf/timing
ECO_ENDS        := u_regs.irq$$*/D u_regs.u_slave.s_axi_rdata[0]$$*/D u_regs.u_slave.s_axi_rdata[1]$$*/D \
                   u_regs.u_slave.s_axi_rdata[5]$$*/D spare_22_sdfhx1_*/D irq

.PHONY: eco-paths
eco-paths: scripts/eco_paths.py
	python3 scripts/eco_paths.py --before $(ECO_BASE_TIMING) --after build/signoff/dbf_rev2/timing \
	  --ends $(foreach end,$(ECO_ENDS),'$(end)') | tee $(ECO_LAYOUT)/reports/eco_paths.txt

# The README's pictures of the ECO layout, whose placement is release 1.1's
.PHONY: eco-pictures
eco-pictures:
	$(ECO_MAKE) picture
	cp $(ECO_LAYOUT)/reports/final.png doc/layout.png
	cp $(ECO_LAYOUT)/reports/placed.png doc/placed.png

eco-coupling-estimate:
	$(ECO_MAKE) SIGNOFF_TIMING=build/signoff/dbf_rev2/timing coupling-estimate

eco-fourstate: eco-source
	$(MAKE) --no-print-directory RTL="$(ECO_RTL)" FOURSTATE=$(ECO)/fourstate \
	  FOURSTATE_FILES="$(ECO_RTL) $(addprefix $(ECO_SRC)/tb/,models/icg_model.sv models/fakeram_256x64.sv \
	    models/fakeram_256x128.sv fourstate_tb.sv)" fourstate

eco-frame4k: eco-source
	$(MAKE) --no-print-directory FRAME4K=$(ECO)/frame4k \
	  FRAME4K_FILES="$(ECO_RTL) $(addprefix $(ECO_SRC)/tb/,models/icg_model.sv models/fakeram_256x64.sv \
	    models/fakeram_256x128.sv dbf_frame4k_tb.sv)" frame4k

.PHONY: eco-bench
eco-bench: eco-source
	signoff run signoff/dbf_rev2.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants

eco-model-test: eco-source
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# The proofs of the patched copy, run from inside it, since their file lists count from the root
eco-proofs: eco-source
	@mkdir -p $(ECO)/formal
	@failed=0; \
	for file in $$(cd $(ECO_SRC) && ls tb/formal/*.sby); do \
	  name=$$(basename $$file .sby); \
	  if (cd $(ECO_SRC) && sby -f -d $(abspath $(ECO))/formal/$$name $$file) > $(ECO)/formal/$$name.log 2>&1 \
	     && grep -q '^PASS' $(ECO)/formal/$$name/status; then \
	    grep -h 'DONE' $(ECO)/formal/$$name.log; \
	  else \
	    echo "proofs: $$name did not pass"; tail -8 $(ECO)/formal/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Testbench runs outside the sign-off command. A design JSON gives the RTL, the testbench and its
# runs, and the macro and clock gate models come from the patched copy.
ECO_MODELS := $(ECO_SRC)/tb/models/icg_model.sv $(ECO_SRC)/tb/models/fakeram_256x64.sv \
              $(ECO_SRC)/tb/models/fakeram_256x128.sv

eco_bench_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                  print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' $(1) $(ECO_MODELS)
eco_bench_runs  = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)

# A run passes as the sign-off command judges it: BENCH PASS last, and no BENCH FAIL. A run that
# printed neither did not run at all. The simulator's own messages go to a file of their own.
eco_run_passed = { test "$$(tail -n 1 $(1))" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1); }
eco_run_judged = grep -q -E '^(BENCH PASS|BENCH FAIL)' $(1)

# The patched testbench and model on release 1.1's RTL, which must fail. It fails if any run fails,
# and the failing lines are printed.
ECO_REVISION1 := $(ECO)/revision1

$(ECO)/design_revision1.json: $(ECO)/design.json eco/design.py
	python3 eco/design.py design.json $(ECO_SRC) $@ --cases $(ECO_CASES) --frozen-rtl

eco-bench-revision1: $(ECO)/design_revision1.json $(ECO)/cases.log
	@rm -rf $(ECO_REVISION1)
	@mkdir -p $(ECO_REVISION1)
	@$(call eco_bench_files,$<) > $(ECO_REVISION1)/files.f
	@$(call eco_bench_runs,$<) > $(ECO_REVISION1)/runs.txt
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(ECO_REVISION1)/run$$runs.log; \
	  $(call simulate,$(ECO_REVISION1)/files.f,$$plusargs,dbf_tb,1) > $$log 2> $$log.stderr || true; \
	  if ! $(call eco_run_judged,$$log); then \
	    echo "eco-bench-revision1: $$plusargs did not run, see $$log"; tail -5 $$log.stderr; exit 1; \
	  elif $(call eco_run_passed,$$log); then \
	    echo "eco-bench-revision1: $$plusargs passes"; \
	  else \
	    failed=$$((failed + 1)); echo "eco-bench-revision1: $$plusargs fails"; grep 'BENCH FAIL' $$log; \
	  fi; \
	done < $(ECO_REVISION1)/runs.txt; \
	echo "eco-bench-revision1: $$failed of $$runs runs fail on release 1.1's RTL"; \
	test $$failed -gt 0

# Hand mutants of the revision 2 lines of dbf_regs.sv, each applied to the patched RTL. The runs
# that hold the revision 2 tests run on each, in turn, until one fails. A mutant is killed when a
# run prints BENCH FAIL, and every run must pass with no mutant on.
ECO_MUTANTS      := $(sort $(wildcard tests/cases/eco_mutants/*.patch))
ECO_MUTANT_RUNS  := +test=registers +test=core_reset +test=axi_reset
ECO_MUTANT_BUILD := $(ECO)/mutants

eco-mutants: $(ECO)/design.json $(ECO)/cases.log
	@rm -rf $(ECO_MUTANT_BUILD)
	@mkdir -p $(ECO_MUTANT_BUILD)/none
	@$(call eco_bench_files,$<) > $(ECO_MUTANT_BUILD)/none/files.f
	@for plusargs in $(ECO_MUTANT_RUNS); do \
	  log=$(ECO_MUTANT_BUILD)/none/$${plusargs#+test=}.log; \
	  $(call simulate,$(ECO_MUTANT_BUILD)/none/files.f,$$plusargs,dbf_tb,1) > $$log 2> $$log.stderr || true; \
	  $(call eco_run_passed,$$log) || { echo "eco-mutants: $$plusargs fails with no mutant on"; \
	    grep 'BENCH FAIL' $$log || tail -5 $$log.stderr; exit 1; }; \
	done
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no mutant in tests/cases/eco_mutants"; exit 1; }
	@survivors=0; \
	for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); folder=$(ECO_MUTANT_BUILD)/$$name; \
	  mkdir -p $$folder; cp -r $(ECO_SRC)/rtl $$folder/; \
	  patch -d $$folder -p1 --fuzz=0 --no-backup-if-mismatch < $$mutant > /dev/null \
	    || { echo "eco-mutants: $$mutant does not apply"; exit 1; }; \
	  $(call eco_bench_files,$<) | sed "s|^$(ECO_SRC)/rtl/|$$folder/rtl/|" > $$folder/files.f; \
	  killer=""; \
	  for plusargs in $(ECO_MUTANT_RUNS); do \
	    log=$$folder/$${plusargs#+test=}.log; \
	    $(call simulate,$$folder/files.f,$$plusargs,dbf_tb,1) > $$log 2> $$log.stderr || true; \
	    $(call eco_run_judged,$$log) || { echo "eco-mutants: $$name did not run, see $$log"; \
	      tail -5 $$log.stderr; exit 1; }; \
	    if ! $(call eco_run_passed,$$log); then killer=$$plusargs; break; fi; \
	  done; \
	  if [ -n "$$killer" ]; then \
	    echo "eco-mutants: $$name killed by $$killer: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	  else \
	    survivors=$$((survivors + 1)); echo "eco-mutants: $$name SURVIVES"; \
	  fi; \
	done; \
	echo "eco-mutants: $$survivors of $(words $(ECO_MUTANTS)) mutants survive"; \
	test $$survivors -eq 0

endif
