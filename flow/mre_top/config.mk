# DESIGN
export DESIGN_NAME = mre_top
export DESIGN_NICKNAME = mre_top
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD_DIR)/synth/mre_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mre_top.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES, CORNERS AND PARTITIONS
# RVT comes first and gives the flops and clock buffers. LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_NAMES = mre_slice mre_chunk
export ADDITIONAL_LEFS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/views/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/views/$(block)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/views/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/views/$(block)_fast.lib)

# FLOORPLAN
# Slices 0 and 1 stand north of the spine and 2 and 3 south of it, mirrored. The chunk partition closes the spine's east end, and a band of top logic runs between it and the east edge.
export TOP_CHANNEL = 10.0
export TOP_SPINE = 36.0
export TOP_WEST_BAND = 4.32
export TOP_EAST_BAND = 17.28
export TOP_EAST_BAND_CELLS = u_issue_queue.*
export TOP_EDGE = 2.16
export CORE_EDGE_MARGIN = 1.08
export CORE_TARGET_UTILIZATION = 0.50
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/mre_top/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_top/partitions.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_top.tcl

# SCAN
# The top's own four chains use scan_in[23:20] and scan_out[23:20]. The partitions' chains pass straight through.
export SCAN_CHAINS = 4
export SCAN_PIN_EDGE = left
export SCAN_FIRST_PORT = 20
export SCAN_EXCLUDE = *.retime[12]*
export SCAN_SYNC_FIRST = *sync.stage1*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_top/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
export MACRO_CLOCK_PINS = clk rclk wclk
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_R
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# Hold is repaired to 10 ps, because flat timing across the hierarchy reads hold inside a partition a few ps worse than alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISH
# Fill cells go in after detailed routing, so only plain fillers are used. Decap cells there can break spacing to the wires.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/report_stage.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/mre_top/layer_rc.tcl
export ADDITIONAL_GDS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/final.gds)
