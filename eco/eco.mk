# Release 1.2: register interface revision 2 as a metal-only change of release 1.1's routed layout.
# rtl/, model/ and tb/ stay as release 1.1 has them. The patches in eco/ are applied to a copy in
# $(ECO)/src, which the reference synthesis, the testbench and the ECO's sign-off read.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# The copy is remade when the content of the frozen sources or of a patch changes
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tb/formal/*)) $(ECO_PATCHES) \
                     design.json eco/design.py

.PHONY: eco-source eco-synth
eco-source: $(ECO)/design.json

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
	python3 eco/design.py design.json $(ECO_SRC) $@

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

# The ECO on release 1.1's final layout, which must be the one that release 1.1 signed off
ECO_LAYOUT        := $(ECO)/layout
ECO_LAYOUT_INPUTS := $(BUILD)/final.def eco/revision2.tcl eco/release-1.1-def.sha256 $(LATER_INPUTS)

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/eco.stamp: $(BUILD)/final.def FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco.stamp
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@sum=$$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat eco/release-1.1-def.sha256)" ]; then \
	  echo "eco: $(BUILD)/final.def has sum $$sum, not release 1.1's $$(cat eco/release-1.1-def.sha256)"; exit 1; \
	fi
	ECO_START=$(BUILD)/final.def ECO_OUT=$(ECO_LAYOUT) ECO_REPORTS=$(ECO_LAYOUT)/reports \
	  ECO_REPORT=$(ECO_LAYOUT)/reports/eco_revision2.txt SESSION_CORNER=slow \
	  $(call layout,eco/revision2.tcl,$(ECO_LAYOUT)/logs/eco_revision2.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/eco_revision2.log; rm -f $@; exit 1; }
	@if $(call layout_log_errors,$(ECO_LAYOUT)/logs/eco_revision2.log); then rm $@; exit 1; fi
	@cat $(ECO_LAYOUT)/reports/eco_revision2.txt

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py flow/config.mk
	$(call gds_merge,flow/gds.py,$<,$@) > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
