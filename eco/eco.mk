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
