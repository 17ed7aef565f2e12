# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# CELLS BY THRESHOLD VOLTAGE
# Macros, taps and fillers are left out, so the share is that of the logic and the clock tree.
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$total == 0} {
  puts "vt-share FAIL no standard cells in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set limit $::env(CHECK_SLVT_PCT)
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt-share %s %s SLVT %.1f%% of %d cells (limit %s%%), RVT %d, LVT %d, SLVT %d, other %d" \
  $verdict $::env(CHECK_LEVEL) $share $total $limit [dict get $counts R] [dict get $counts L] [dict get $counts SL] $other]
if {$verdict eq "FAIL"} {
  exit 1
}
