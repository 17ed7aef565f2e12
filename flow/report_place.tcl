# DESIGN
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# SLACK AT EACH PERIOD
# The constraints are read again for each period, with every derate, the uncertainty and the port budgets scaled.
set report [open $::env(REPORT) w]
puts $report "period_ps wns_ps tns_ps hold_wns_ps endpoints_failing"
foreach period $::env(PERIODS) {
  set ::env(PKT_PERIOD_PS) $period
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $report [format "%s %.1f %.1f %.1f %d" $period $wns $tns $hold $failing]
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORT).$period.ends
  report_checks -path_delay max -fields {slew cap input_pins fanout} > $::env(REPORT).$period.worst
}
close $report

# CELLS BY THRESHOLD
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set report [open $::env(REPORT) a]
puts $report "cells_rvt [dict get $counts R] cells_lvt [dict get $counts L] cells_slvt [dict get $counts SL]"
close $report
