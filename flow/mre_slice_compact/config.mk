include $(PROJECT_DIR)/flow/mre_slice/config.mk

# FLOORPLAN
# The slice is wide and low, so that the top comes out near 1.3:1 with the chunk partition in the spine. Every macro
# stands upright along the north edge, the pairs facing each other across a shared pin channel.
export CORE_ASPECT = 1.82
export MACRO_ROW = bank0 MY bank1 R0 psn MY group R0 bank2 MY bank3 R0 sack R0

# PLACEMENT
# Every pin keeps to the east end of the south edge, which the top turns toward open spine in the middle of the die.
# 266 pins in that stretch take M3 as well as M5.
export PIN_SPAN = 26.0
export IO_PLACER_V = M3 M5
