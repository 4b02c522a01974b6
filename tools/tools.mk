# Tool calls, included by the Makefile. Nothing outside tools/ names the tools.

NUM_CORES ?= 6

# Synthesis: top, constraints, netlist, report folder, RTL files
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(NUM_CORES) $(5)

# A constraint that names nothing or cannot run is only a warning in synthesis.
synthesis_log_errors = grep -E '^Warning: \[SDC-' $(1)

# Layout stage: script, log
layout = laypnr -threads $(NUM_CORES) -no_init -no_splash -exit -log $(2) $(1)

# Tool settings that the layout stages from the clock tree on source
export LAYOUT_SETTINGS := tools/layout_settings.tcl
export COUPLING_TERMS  := tools/coupling_terms.tcl

# A constraint that names nothing is only a warning in layout too.
layout_log_errors = grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|no valid objects)' $(1)

# Pictures and the floorplan check run in the open layout tool, which reads DEF.
openroad = QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -no_init -no_splash -exit -log $(2) $(1)

# GDS merge in KLayout: script, DEF, GDS
gds_merge = klayout -zz -r $(1) -rd def_file=$(2) -rd gds_file=$(3)

# Simulation: file list, C model, top, seed
simulate = poppy sim -f $(1) $(2) --top $(3) --seed $(4)

# Netlist simulation: as simulate, without the timing of the cell models
simulate_netlist = poppy sim -nospecify -f $(1) $(2) --top $(3) --seed $(4)

# Equivalence: job file
equivalence = eqcheck --config $(1)
