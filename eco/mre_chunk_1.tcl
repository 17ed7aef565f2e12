source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/vt_swap.tcl
source $::env(PROJECT_DIR)/eco/report_round.tcl
source $::env(PROJECT_DIR)/eco/edits.tcl

# TARGETED PATH GROUPS
# At 1025.6 ps every endpoint that misses, or meets by less than the target, lies on a path from an input port whose
# budget is a share of the period (the configured timeout into the timer's limit registers, post_valid into the post
# queue, ack_valid into the ack head and skid registers, cmpl_ready into the completion flags and the store's enable,
# txr_valid into the TX store's clock gate, and scan_in into the first flop of a chain), or on the rotating pick of
# finished slots, from the retire masks and the last pick into the pick queue. The stages on these paths are short wires
# between gates and hold buffers, so the delay is in the cells and a faster threshold shortens it without moving
# anything.
set groups [list \
  timeout_config [get_pins {u_timer.timeout_limit*/D}] \
  post_port_inward [get_pins {u_post.queue_*/D}] \
  ack_port_inward [get_pins {u_ack.head*/D u_ack.skid*/D}] \
  completion_ready_inward [get_pins {u_complete.flight_failed*/D u_cmpl_store.u_macro/ce_in}] \
  tx_store_address_window [get_pins {u_tx_store.u_clock_gate.u_icg/ENA}] \
  finished_slot_pick [get_pins {u_retire.read_slot*/D u_retire.queue_slot*/D u_retire.last_slot*/D}] \
  scan_ports [concat [get_pins {u_post.queue_tx*/SI u_retire.retired*/SI}] [get_ports scan_out*]]]

# The top's hold at the ack data pins is 3.6 ps, so no cell on a path from them gets faster.
set protected_ports [get_ports ack_data*]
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
