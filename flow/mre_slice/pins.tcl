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
set_io_pin_constraint -pin_names [ports_like *] -region bottom:*
foreach interface {{ann_*} {dack_*} {tmo_*} {rep_*} {rcr_*} {ret_* prg_*} {cfg_*} {scan_*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}
