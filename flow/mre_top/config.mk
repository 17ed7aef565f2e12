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
export TOP_CHANNEL = 12.0
# The spine is 40 um high. The merge and every east-west net of the top meet the chunk partition's pins at its east end, where a 36 um spine ran a track over on M2 and M4.
export TOP_SPINE = 40.0
export TOP_WEST_BAND = 4.32
# The issue queue fills the east band, and the 64 TX store data nets come round the chunk partition's south side into it. At 17.28 um its south end overflowed in global routing.
export TOP_EAST_BAND = 25.92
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
# The APB domain's flops make up the last chain, so that no chain link runs from one clock tree to the other.
export SCAN_CLOCK_CHAINS = apb_pclk
export SCAN_EXCLUDE = *.retime[12]*
export SCAN_SYNC_FIRST = *sync.stage1*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mre_top/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# The top's cells fill about 5% of its free area, but at the platform's density they packed into the spine by the chunk partition, where global routing ran a track over on M2 and M4. They spread at a lower density. At 0.45 the merge logic packed at the south slices' pins and ran two tracks over on M4.
export PLACE_DENSITY = 0.40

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
export RESET_PORTS = pkt_rst_n apb_presetn
# iss_ready reaches the issue queue's three clock gates in the same cycle, and the tree clocks a gate about 200 ps before the registers' mean, so its enable had 80 ps from the pin. One buffer ahead of each gate gives the enable about 25 ps more, and its registers, whose outputs had 47 ps to spare at iss_desc, launch that much later.
export LATE_CLOCK_GATES = u_issue_queue.g_gate*
export LATE_CLOCK_GATE_CELL = BUFx2_ASAP7_75t_R
# Hold is repaired to 10 ps, because flat timing across the hierarchy reads hold inside a partition a few ps worse than alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISH
# About 130 nets (the ack input and the TX store data) turn round the chunk partition, and the spine's traffic meets its west pins. Under the platform's reserve of 25% the layers ran one to three tracks over there, and later a track over on M2 in the merge logic, while the top's cells fill about 5% of its free area and no layer is a sixth full. The reserve is meant for the detailed router's pin access in rows of cells, so the top keeps 15% on every layer.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
# The spine's M5 straps take M4 tracks with their via stacks, and the gcell beside the strap at x = 223 um ran a track
# over there with the merge logic packed at the south slices' pins, so M4 keeps 10%.
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M3 0.15 M4 0.10 M5 0.15 M6 0.15 M7 0.15
# Fill cells go in after detailed routing, so only plain fillers are used. Decap cells there can break spacing to the wires.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/report_stage.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/mre_top/layer_rc.tcl
export ADDITIONAL_GDS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)/final.gds)
