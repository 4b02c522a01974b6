#!/bin/bash
# Chain 5 of the routed netlist loses its middle flop, in place: a deliberate test bug
set -eo pipefail

netlist=${1:-build/dbf/final.v}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv)

python3 scripts/scan_chains.py --models "${models[@]}" --break-chain 5 --write "$netlist.new" --netlist "$netlist"

# A new file, so that a linked copy of the build keeps its original
mv "$netlist.new" "$netlist"
