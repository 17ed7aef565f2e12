source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/vt_swap.tcl
source $::env(PROJECT_DIR)/eco/report_round.tcl
source $::env(PROJECT_DIR)/eco/edits.tcl

# TARGETED PATH GROUPS
# With the partitions' 975 MHz views the top misses only from iss_ready inward: the scheduler samples the pin in the
# cycle it arbitrates, so a third of the period is left for the ready into the issue queue's valid flags, its clock
# gates' enables and the event register. The issue port's outputs from the merge's last flop are watched with it. The
# stages are short gates and hold buffers beside the east edge, so a faster threshold shortens them in place.
set groups [list \
  ready_pin_inward [get_pins {u_issue_queue.valid*/D u_issue_queue.g_gate*.u_clock_gate.u_icg/ENA u_regs.event_q*/D}] \
  issue_port [get_ports {iss_valid iss_desc*}]]

# The top's hold at the ack data pins of the chunk partition is 3.6 ps, so no cell on a path from ack_data gets faster.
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
