source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/vt_swap.tcl
source $::env(PROJECT_DIR)/eco/report_round.tcl
source $::env(PROJECT_DIR)/eco/edits.tcl

# TARGETED PATH GROUPS
# Built at 1025.6 ps, the routed top misses only from iss_ready inward, into the issue queue's valid flags, its clock
# gates' enables and the counters' event flops, where hold buffers share the path with two complex gates. The issue
# port's outputs are watched with them. A faster threshold shortens the gates in place, and the wires stay.
set groups [list \
  ready_pin_inward [get_pins {u_issue_queue.valid*/D u_issue_queue.g_gate*.u_clock_gate.u_icg/ENA u_regs.event_q*/D}] \
  issue_port [get_ports {iss_valid iss_desc*}]]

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
