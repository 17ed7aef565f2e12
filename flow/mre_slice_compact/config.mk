include $(PROJECT_DIR)/flow/mre_slice/config.mk

# FLOORPLAN
# The slice is wide and low, so that the top comes out near 1.3:1 with the chunk partition in the spine. Every macro
# stands upright along the north edge, the pairs facing each other across a shared pin channel.
export CORE_ASPECT = 1.82
export MACRO_ROW = bank0 MY bank1 R0 psn MY group R0 bank2 MY bank3 R0 sack R0

# PLACEMENT
# Every pin keeps to the east end of the south edge, which the top turns toward open spine in the middle of the die.
# The pins stay on M5 alone, because a copy mirrored east to west can put only one vertical layer's pins back on the
# top's tracks (M3 and M5 tracks are offset by 9 and 12 nm).
export PIN_SPAN = 30.0

# ROUTING AND FINISH
# Under the slice's settings, global routing ran one track over in two gcells below the PSN regfile's pin channel, one
# on M3 and one on M4, because the wide slice also carries its traffic east and west. M3 keeps 12% and M4 20%.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.12 M4 0.20 M5 0.15 M6 0.25
