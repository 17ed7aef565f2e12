include $(PROJECT_DIR)/flow/mre_chunk/config.mk

# FLOORPLAN
# The partition closes the spine's east end, so it is as wide as the open spine allows and only as high as its macros
# need. The timer RAM is too tall to stand over a store, so the two stand side by side on the east edge. At 1.85 the
# core keeps the 54.0 um height of release 1.1 and takes the 3% more cells of the rotating completion pick in width, so
# the top's outline stays.
export CORE_ASPECT = 1.85
# Scan, the tree and hold repair grew the 1025.6 ps netlist by 24% to the routed layout (taps included).
export CELL_AREA_GROWTH = 1.24
export CORE_SIZE =
export EAST_MACRO_CHANNEL = 10.0

# PLACEMENT
export SPINE_PIN_SPAN = 30.0
