# PORTS BY INTERFACE
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# SPINE EDGE
# Every pin faces the spine on the south edge. Each interface stays together, so its registers gather behind one stretch of the edge.
# With PIN_SPAN set, the pins keep to that length at the east end of the edge, which the top turns toward the middle of
# the die on every slice, away from the chunk partition.
set region bottom:*
if {[info exists ::env(PIN_SPAN)]} {
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set region [format "bottom:%.2f-%.2f" [expr {$die_width - $::env(PIN_SPAN)}] $die_width]
}
set_io_pin_constraint -pin_names [ports_like *] -region $region
foreach interface {{ann_*} {dack_*} {tmo_*} {rep_*} {rcr_*} {ret_* prg_*} {cfg_*} {scan_*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}
