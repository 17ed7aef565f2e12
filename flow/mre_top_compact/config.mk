include $(PROJECT_DIR)/flow/mre_top/config.mk

# PARTITIONS
export ADDITIONAL_LEFS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/views/$(block)_fast.lib)
export ADDITIONAL_GDS = $(foreach block,$(PARTITION_NAMES),$(LEVEL_BUILD_DIR)/../$(block)_compact/final.gds)

# FLOORPLAN
# The chunk partition stands in the spine under slices 1 and 3, with a channel on each side for the nets that pass it.
export TOP_SIDE_CHANNEL = 8.0
