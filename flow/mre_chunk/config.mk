# DESIGN
export DESIGN_NAME = mre_chunk
export DESIGN_NICKNAME = mre_chunk
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD_DIR)/synth/mre_chunk.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mre_chunk.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# RVT comes first and gives the flops and clock buffers. LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Scan, the tree and hold repair grew the cells by 25% from synthesis to the routed layout (taps included), so the core is sized from 1.25 times the synthesized area.
export CELL_AREA_GROWTH = 1.25
export CORE_TARGET_UTILIZATION = 0.54
# The top's floorplan holds the outline that this sizing gave for the netlist of release 1.1. The rotating completion
# pick adds 3% of synthesized cell area inside it.
export CORE_SIZE = 72.36 72.36
export CORE_ASPECT = 1.0
export CORE_EDGE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_chunk/macros.tcl
export TX_STORE_MATCH = *tx_store*
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_partition.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_PIN_EDGE = left
export SCAN_FIRST_PORT = 0
export SCAN_EXCLUDE = *.retime[12]*
export SCAN_SYNC_FIRST = *sync.stage1*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_chunk/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# About 400 pins share the middle of the west edge, which faces the top's spine, so they take M6 as well as M4.
export IO_PLACER_H = M4 M6
# Stretch of the west edge that faces the top's spine
export SPINE_PIN_SPAN = 36.0
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
export MACRO_CLOCK_PINS = clk rclk wclk
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_R
export MACRO_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export RESET_PORTS = pkt_rst_n
# Hold is repaired to 10 ps, because flat timing across the hierarchy reads hold inside a partition a few ps worse than alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
# Fill cells go in after detailed routing, so only plain fillers are used. Decap cells there can break spacing to the wires.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/report_stage.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
