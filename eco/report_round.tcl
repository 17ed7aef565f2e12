# ROUND REPORT
# One table row per path group and one for the whole level, before and after the moves, at the slow corner for setup
# and at both corners for hold. Endpoints outside every named group are reported as "other", so that a round never
# works on paths that it does not name.

proc group_row {label name endpoints} {
  set worst [find_timing_paths -path_delay max -to $endpoints -group_path_count 1 -scene slow]
  set failing [find_timing_paths -path_delay max -to $endpoints -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -scene slow]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "inf"}]
  return [format "%-7s %-28s %9.1f %9.1f %6d" $label $name $wns $tns [llength $failing]]
}

proc level_row {label} {
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scene slow]
  set counts [threshold_counts]
  set slvt_pct [expr {100.0 * [dict get $counts SL] / max([dict get $counts cells], 1)}]
  return [format "%-7s %-28s %9.1f %9.1f %6d  hold slow %.1f fast %.1f  SLVT %d of %d cells (%.1f%%)" $label level \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [llength $failing] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast] [dict get $counts SL] [dict get $counts cells] $slvt_pct]
}

# Fill, decap, taps and macros are left out, as in the stage reports of the flow.
proc threshold_counts {} {
  set counts [dict create R 0 L 0 SL 0 cells 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master isBlock]} {
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Endpoints that miss the target and fall in no named group
proc unnamed_endpoints {groups target_ps} {
  set named {}
  foreach {name endpoints} $groups {
    foreach pin $endpoints {
      dict set named [get_full_name $pin] 1
    }
  }
  set unnamed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target_ps -scene slow] {
    set end [get_full_name [$path pin]]
    if {![dict exists $named $end]} {
      lappend unnamed $end
    }
  }
  return $unnamed
}

proc report_round {label groups file} {
  set report [open $file a]
  foreach {name endpoints} $groups {
    puts $report [group_row $label $name $endpoints]
  }
  puts $report [level_row $label]
  close $report
}
