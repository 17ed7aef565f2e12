source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/report_round.tcl
source $::env(PROJECT_DIR)/eco/edits.tcl

# TARGETED PATH GROUPS
# After the threshold swaps the paths left under the target run from ack_valid into the ack head registers, from
# cmpl_ready into the completion flags and the store's enable, and from txr_valid into the TX store's clock gate. Their
# cells are SLVT already, and most of the delay sits in one stage that drives a wide enable: ack_valid's AND2x6 into
# 58 head registers, cmpl_ready's OR2x6 into the flags, and txr_valid's OR2x6 into the gate. The last flop of chain 0
# reaches scan_out[0] across the partition. Buffering part of each load off the critical branch, and a larger drive
# where a stage is weak, shorten those stages.
set groups [list \
  ack_port_inward [get_pins {u_ack.head*/D u_ack.skid*/D}] \
  completion_ready_inward [get_pins {u_complete.flight_failed*/D u_cmpl_store.u_macro/ce_in}] \
  tx_store_address_window [get_pins {u_tx_store.u_clock_gate.u_icg/ENA}] \
  finished_slot_pick [get_pins {u_retire.read_slot*/D u_retire.queue_slot*/D u_retire.last_slot*/D}] \
  scan_ports [get_ports scan_out*]]
set target_ps 6.0

set report_file $::env(ECO_REPORT)
report_round before $groups $report_file
set unnamed [unnamed_endpoints $groups $target_ps]
if {[llength $unnamed]} {
  puts "eco: endpoints under the target outside the named groups: $unnamed"
  exit 1
}

# FROZEN CELLS
# The clock tree and the registers stay as built. Every cell on a path from the ack data pins keeps its size, because
# the top's hold there is 3.6 ps against this partition's view.
set frozen_cells [get_cells -filter "is_sequential == true"]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [get_property $pin clocks]]} {
      lappend frozen_cells $inst
      break
    }
  }
}
foreach inst [get_fanout -from [get_ports ack_data*] -only_cells] {
  if {[get_full_name $inst] ne ""} {
    lappend frozen_cells $inst
  }
}
set_dont_touch $frozen_cells

# SIZING AND BUFFERING
set snapshot [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin $target_ps -max_passes 20
source $::env(PROJECT_DIR)/eco/route_edits.tcl

set moves [open $::env(ECO_MOVES) w]
foreach edit $edits {
  puts $moves [join $edit { }]
}
close $moves

source $::env(PROJECT_DIR)/eco/finish.tcl
report_round after $groups $report_file
