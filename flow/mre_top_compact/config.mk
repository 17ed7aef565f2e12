include $(PROJECT_DIR)/flow/mre_top/config.mk

# PARTITIONS
export ADDITIONAL_LEFS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_fast.lib)
export ADDITIONAL_GDS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/final.gds)

# FLOORPLAN
# The chunk partition stands in the spine under slices 1 and 3, with a channel on each side for the nets that pass it.
# The channel between the slices of a row carries only the grid, so it keeps the side channels' width.
export TOP_SIDE_CHANNEL = 8.0
export TOP_CHANNEL = 8.0

# PLACEMENT AND ROUTING
export PLACE_DENSITY = 0.45
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15

# The event flops of the replica and retransmission counters sample iss_ready with the issue queue's valid flags. Placed
# beside the counters, they took three buffers of wire from the pin and missed by 5.5 ps, so they stand in the east band
# beside the issue port.
export TOP_EAST_BAND_CELLS = u_issue_queue.* u_regs.event_q*[12]*

# CLOCK TREE
# Built for 1025.6 ps, the issue queue's first clock gate missed its enable from iss_ready by 24.8 ps after the tree,
# and the register behind it missed iss_desc by 2.5 ps, so a later gate clock alone cannot close both. The SLVT gate's
# enable setup is about 22 ps shorter than the RVT one's (35 against 57 ps at the slow corner), and it clocks its
# registers earlier.
export LATE_CLOCK_GATE_MASTER = ICGx1_ASAP7_75t_SL
# With the SLVT gates the registers behind them had 73 ps at iss_desc, so each gate takes a second late buffer, about
# 28 ps more for its enable.
export LATE_CLOCK_GATE_STAGES = 2

# TIMING REPAIR
# Repair removed the buffer between iss_ready and its logic to gain that path's 20 ps, and sign-off wants a buffer at
# every port, so buffers are never removed at this level. Repair still sizes them.
export SKIP_BUFFER_REMOVAL = 1
