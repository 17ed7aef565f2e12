source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/vt_swap.tcl
source $::env(PROJECT_DIR)/eco/report_round.tcl
source $::env(PROJECT_DIR)/eco/edits.tcl

# TARGETED PATH GROUPS
# At 1025.6 ps the slice's thinnest paths are the replica's output register to rep_desc, which keeps a fifth of the
# period for the merge in the top, the ack lookup into the destinations' retransmission requests, and the configuration
# write from cfg_wr_valid into the select and address registers. Each is a few gates and buffers on short wires, so a
# faster threshold on their slowest stages shortens them in place.
set groups [list \
  merge_replica_out [get_ports {rep_valid rep_desc*}] \
  retransmission_request [get_pins {g_dest*.g_present.u_dest.retx_request*/D}] \
  configuration_write [get_pins {config_select*/D config_address*/D config_data*/D}]]

set protected_ports {}
set target_ps 6.0
set hold_floor_ps 10.0

set report_file $::env(ECO_REPORT)
report_round before $groups $report_file
set unnamed [unnamed_endpoints $groups $target_ps]
if {[llength $unnamed]} {
  puts "eco: endpoints under the target outside the named groups: $unnamed"
  exit 1
}

# THRESHOLD SWAPS
set snapshot [layout_snapshot]
foreach {group endpoints} $groups {
  swap_group $group $endpoints $target_ps $hold_floor_ps 6 $protected_ports
}
set edits [layout_edits $snapshot]
set moves [open $::env(ECO_MOVES) w]
foreach edit $edits {
  puts $moves [join $edit { }]
}
close $moves

source $::env(PROJECT_DIR)/eco/finish.tcl
report_round after $groups $report_file
