# DESIGN
export DESIGN_NAME = mre_slice
export DESIGN_NICKNAME = mre_slice
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD_DIR)/synth/mre_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mre_slice.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# RVT comes first and gives the flops and clock buffers. LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Scan, the tree and repair grew the cells by 19% from synthesis to the routed layout (taps included), so the core is sized from 1.19 times the synthesized area.
export CELL_AREA_GROWTH = 1.19
export CORE_TARGET_UTILIZATION = 0.52
# The slice's wiring runs north and south, and at 52% a square core lost a column of gcells to a vertical overflow in the pick logic. A core a row lower than it is wide keeps the area and the vertical tracks.
export CORE_ASPECT = 1.01
export CORE_EDGE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_slice/macros.tcl
export PSN_RF_MATCH = *psn*
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_partition.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_PIN_EDGE = bottom
export SCAN_FIRST_PORT = 0
export SCAN_EXCLUDE = *.retime[12]*
export SCAN_SYNC_FIRST = *sync.stage1*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_slice/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export IO_PLACER_H = M4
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
# The slice's data flows north and south, between the ports on the south edge and the macros on the north edge, so the vertical layers carry most of the wire. Under the platform's reserve of 25% on every layer, M3 and M5 ran one track over in a few gcells of the pick logic, while the horizontal layers stayed under a third full. The vertical layers keep 15%, and the detailed router confirms it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25
# Fill cells go in after detailed routing, so only plain fillers are used. Decap cells there can break spacing to the wires.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/report_stage.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
