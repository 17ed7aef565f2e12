# SLACK AT EACH PERIOD
if {![info exists ::env(STAGE_REPORT)]} {
  return
}

# Sourced in a session that holds the design, both corners and its parasitics. The constraints are read again for each period, with the port budgets scaled, and last at the build period, which the stage then writes out.
set ::clock_tree_built 1
set build_period $::env(PKT_PERIOD_PS)
set report [open $::env(STAGE_REPORT) w]
puts $report "period_ps wns_ps tns_ps hold_slow_ps hold_fast_ps endpoints_failing"
foreach period $::env(REPORT_PERIODS) {
  set ::env(PKT_PERIOD_PS) $period
  read_sdc $::env(LEVEL_SDC)
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts $report [format "%s %.1f %.1f %.1f %.1f %d" $period [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast] $failing]
  report_checks -path_delay max -scene slow -group_path_count 20 -format end > $::env(STAGE_REPORT).$period.ends
  report_checks -path_delay max -scene slow -fields {slew cap input_pins fanout} -format full_clock_expanded > $::env(STAGE_REPORT).$period.worst
  report_checks -path_delay min -group_path_count 20 -format end > $::env(STAGE_REPORT).$period.hold
}
set ::env(PKT_PERIOD_PS) $build_period
read_sdc $::env(LEVEL_SDC)

# CELLS, THRESHOLDS AND UTILIZATION
# Fill, decap and taps are counted apart from the logic, and the SLVT share is of the logic cells.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0 other 0]
set cell_area 0.0
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set occupied [expr {$occupied + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells %d cell_area_um2 %.1f utilization_pct %.1f" $cells $cell_area [expr {100 * $occupied / $core_area}]]
puts $report [format "cells_rvt %d cells_lvt %d cells_slvt %d slvt_pct %.1f" [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
close $report
