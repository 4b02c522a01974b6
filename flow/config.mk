# Layout settings of dbf, read by make, the flow stages and the floorplan check

export DESIGN_NAME        = dbf
export PLATFORM           = asap7
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT       = LVT RVT SLVT
export PLACE_SITE         = asap7sc7p5t

# Cells that neither synthesis nor repair may use: the tiny *xp* and *x1p* sizes, whose pins
# crowd the tracks, flops that have no scan twin, latches, and clock gates other than the RTL's.
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*

# Floorplan
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.5
# Fixed at RTL freeze from the synthesized area of commit f0b63e0 (9,686 um2 of cells and 19,663 um2 of
# macros at 52%, rounded to the 2.16 um step): core 336.96 x 168.48 um, die 345.60 x 172.80 um
export CORE_HEIGHT        = 168.48
export MACRO_CHANNEL      = 10
export MACRO_CHANNEL_MIN  = 8
export MACRO_PLACE_HALO   = 1.08 1.08
export CLOCK_GAP          = 16

# Pixel-stream ports. The 44 west pins stand below the histogram macros, WEST_PIN_PITCH apart from
# WEST_PIN_TOP down. Each port register is fixed before global placement in the row of its pin,
# PORT_REGISTER_INSET um inside the core edge, and every cell between pin and register must stay
# within PORT_REACH um of the pin.
export WEST_PIN_TOP        = 74
export WEST_PIN_PITCH      = 0.48
export PORT_REGISTER_INSET = 3
export PORT_REACH          = 20

# Power grid
export PDN_PIN_LAYER      = M9

# Taps
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE   = 25

# Routing: M1 carries only the cells' own pins, so signals start on M2.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4

# Placement and scan
export PLACE_DENSITY      = 0.62
export SCAN_CHAINS        = 16

# Spare cells for metal-only fixes, placed after the chains are stitched. A group sits at each point
# of a SPARE_GRID (columns rows) over the core that has room within SPARE_SEARCH um, in
# SPARE_GROUP_ROWS rows. The 54 groups of 2.39 um2 make about 1% of the cell area.
export SPARE_GRID         = 9 6
export SPARE_SEARCH       = 20
export SPARE_GROUP_ROWS   = 4
export SPARE_GROUP_CELLS  = SDFHx1_ASAP7_75t_R:3 AO22x1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:3 \
                            NOR2x1_ASAP7_75t_R:3 INVx2_ASAP7_75t_R:3 BUFx2_ASAP7_75t_R:2 BUFx4_ASAP7_75t_R:1 \
                            TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
export SPARE_GROUPS       = 54

# Clock tree. The SRAMs are clocked SRAM_CLOCK_LEAD ps ahead of the registers' mean arrival. The
# branches are balanced on placement estimates, under which the SRAMs come up to 8 ps later against
# the registers than on extracted wires, so the lead is set a little below the aim of 35 ps.
# The tree is built in SLVT, which takes about an eighth off each level's delay at the slow corner,
# and its root is the larger BUFx16f, which also drives the wire up from the port.
export CTS_BUFFERS        = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER    = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW       = 30
export CTS_WIRE_LAYER     = M5
export SRAM_CLOCK_LEAD    = 32
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_TRIM_BUFFER  = BUFx2_ASAP7_75t_SL
export CLOCK_FEED_BUFFER  = BUFx16f_ASAP7_75t_SL

# Timing repair after the tree, in ps
export SETUP_MARGIN       = 5
export HOLD_MARGIN        = 5

# Setup repair against crosstalk aims this far above zero with coupling. The hold rounds after it
# reroute neighbours, and the final extraction found an end 24 ps below what the stage left.
export XTALK_SETUP_MARGIN = 20

# Routing. Global routing keeps a quarter of each layer's tracks free for the detailed router,
# and detailed routing starts only within ROUTE_START_SLACK ps of met timing.
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_START_SLACK  = 20

# Filler cells after routing, in each threshold voltage, which the placer keeps apart
export FILL_CELLS         = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                            FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Name pattern of the buffers that hold repair adds, for the clock report
export HOLD_BUFFER_NAMES  = hold*
