# Solapur-DBF: limits from the specification. One flat level, top module dbf.
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5 }

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pixel input, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# Pixel output, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# AXI4-Lite, south edge, 40% of the AXI period, from the axi_clk_out pin
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]
against = "pin"

# Interrupt, 50% of the AXI period, from the axi_clk_out pin
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.941]
against = "pin"

# Core reset, synchronous to core_clk
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]

# Scan ports while the block is in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Drivers and loads, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# Input-to-output latency beyond two line periods, in core_clk cycles
[[goal]]
figure = "bench_latency_over_two_lines"
max = 20

# Outline fixed at RTL freeze: a 2:1 rectangle at 52% starting utilization of the synthesized
# cell area and the 24 macros, a die of 345.60 x 172.80 um
[[goal]]
figure = "die_area_um2"
max = 59720

# Grid search within 50 cycles per histogram bin (300,000 cycles at 3840x2160), the worst search of
# the testbench's runs
[[goal]]
figure = "bench_max_search_cycles_per_bin"
max = 50
