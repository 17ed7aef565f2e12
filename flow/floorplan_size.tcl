# CELL AND MACRO AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# Scan, hold buffers on the SRAM inputs, the clock tree and repair grow the synthesized cells, so the core is sized from the grown area to land on the routed utilization.
# A level whose outline is held by the top's floorplan gives its core size in CORE_SIZE instead.
set core_area [expr {($::env(CELL_AREA_GROWTH) * $cell_area + $macro_area) / $::env(CORE_TARGET_UTILIZATION)}]
set row_height 0.270
set site_width 0.054
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {ceil($core_height / ($row_height * 4)) * $row_height * 4}]
set core_width [expr {ceil($core_area / $core_height / ($site_width * 20)) * $site_width * 20}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_EDGE_MARGIN)

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
