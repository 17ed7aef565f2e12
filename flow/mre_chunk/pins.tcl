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
# The txr_ address pins stand on the stretch of the west edge that faces the TX store.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase $::env(TX_STORE_MATCH) [$inst getName]]} {
    set store_box [$inst getBBox]
  }
}
set_io_pin_constraint -pin_names [ports_like {txr_valid txr_slot*}] -region [format "left:%.2f-%.2f" [microns [$store_box yMin]] [microns [$store_box yMax]]]

# EAST-BOUND INTERFACES
# The raw ack comes from the top's east edge, and the TX store data goes to the issue queue east of this partition, so both turn round it in the top. Their pins take the two ends of the west edge, which face the channels beside the slices, and leave the middle, which faces the spine, to the rest.
set die_height [microns [[$block getDieArea] dy]]
set spine_bottom [expr {($die_height - $::env(SPINE_PIN_SPAN)) / 2}]
set spine_top [expr {($die_height + $::env(SPINE_PIN_SPAN)) / 2}]
set_io_pin_constraint -pin_names [ports_like ack_*] -region [format "left:%.2f-%.2f" $spine_top $die_height]
set_io_pin_constraint -pin_names [ports_like txr_data*] -region [format "left:0-%.2f" $spine_bottom]

# SPINE EDGE
# Every other pin faces the spine, each interface together.
set others [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob [ports_like *] txr_*] ack_*]
set_io_pin_constraint -pin_names $others -region [format "left:%.2f-%.2f" $spine_bottom $spine_top]
foreach interface {{post_*} {cmpl_*} {ack_*} {ann_*} {dack_*} {tmo_*} {ret_*} {prg_*} {cfg_*} {scan_*} {txr_valid txr_slot*} {txr_data*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}
