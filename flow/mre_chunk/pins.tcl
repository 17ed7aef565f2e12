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

proc microns {value} {
  ord::dbu_to_microns $value
}

# TX STORE READ
# The txr_ pins stand on the stretch of the west edge that faces the TX store.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase $::env(TX_STORE_MATCH) [$inst getName]]} {
    set store_box [$inst getBBox]
  }
}
set_io_pin_constraint -pin_names [ports_like txr_*] -region [format "left:%.2f-%.2f" [microns [$store_box yMin]] [microns [$store_box yMax]]]

# SPINE EDGE
# Every other pin faces the spine on the west edge, each interface together.
set others [lsearch -all -inline -not -glob [ports_like *] txr_*]
set_io_pin_constraint -pin_names $others -region left:*
foreach interface {{post_*} {cmpl_*} {ack_*} {ann_*} {dack_*} {tmo_*} {ret_*} {prg_*} {cfg_*} {scan_*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}
set_io_pin_constraint -group -order -pin_names [ports_like txr_*]
