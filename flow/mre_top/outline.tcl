# PARTITION SIZES
set block [ord::get_db_block]
set sizes {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set sizes [$master getName] [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  } else {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
lassign [dict get $sizes mre_slice] slice_width slice_height
lassign [dict get $sizes mre_chunk] chunk_width chunk_height

# OUTLINE
# Two slices and the chunk partition side by side across, two slice rows and the spine up. The core stands a little inside the die, so that only the M9 straps reach its edge as supply pins.
# With TOP_SIDE_CHANNEL set, the chunk partition stands in the spine instead, under the east slices, and the spine is
# its height and a channel on each side.
set channel $::env(TOP_CHANNEL)
set margin $::env(CORE_EDGE_MARGIN)
if {[info exists ::env(TOP_SIDE_CHANNEL)]} {
  set core_width [expr {$::env(TOP_WEST_BAND) + 2 * $slice_width + $channel + $::env(TOP_EDGE)}]
  set spine [expr {$chunk_height + 2 * $::env(TOP_SIDE_CHANNEL)}]
} else {
  set core_width [expr {$::env(TOP_WEST_BAND) + 2 * $slice_width + 2 * $channel + $chunk_width + $::env(TOP_EAST_BAND)}]
  set spine $::env(TOP_SPINE)
}
set core_height [expr {2 * $::env(TOP_EDGE) + 2 * $slice_height + $spine}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The top logic lives in the spine and the bands, so its density there is what the outline has to leave room for.
set free_area [expr {$width * $height - 4 * $slice_width * $slice_height - $chunk_width * $chunk_height}]
puts [format "Outline: %.2f x %.2f um (%.2f:1), top cells %.1f um2, %.0f%% of the free area after growth" \
  $width $height [expr {$width / $height}] $cell_area [expr {100 * 1.2 * $cell_area / $free_area}]]
