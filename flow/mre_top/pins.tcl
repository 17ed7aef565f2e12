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

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set chunk_box [[$block findInst u_chunk] getBBox]

# WEST EDGE
# Post, completion, APB, test, clocks and resets enter the spine from the west, within its height, since nothing crosses a slice below M7.
set spine_bottom [expr {($die_height - $::env(TOP_SPINE)) / 2}]
set spine_top [expr {($die_height + $::env(TOP_SPINE)) / 2}]
if {[info exists ::env(TOP_SIDE_CHANNEL)]} {
  set spine_bottom [expr {[ord::dbu_to_microns [$chunk_box yMin]] - $::env(TOP_SIDE_CHANNEL)}]
  set spine_top [expr {[ord::dbu_to_microns [$chunk_box yMax]] + $::env(TOP_SIDE_CHANNEL)}]
}
set west_ports [ports_like {post_* cmpl_* apb_* scan_* pkt_clk pkt_rst_n}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" $spine_bottom $spine_top]
foreach interface {{post_*} {cmpl_*} {apb_*} {scan_*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}

# EAST EDGE
# Issue and ack leave by the east edge, beside the chunk partition, whose TX store and ack input register they serve.
set east_ports [ports_like {iss_* ack_*}]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" [ord::dbu_to_microns [$chunk_box yMin]] [ord::dbu_to_microns [$chunk_box yMax]]]
foreach interface {{iss_*} {ack_*}} {
  set_io_pin_constraint -group -order -pin_names [ports_like $interface]
}
