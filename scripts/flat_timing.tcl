# LIBRARIES AND NETLISTS
# One corner a session: with several loaded, generated clocks and clock-to-output mix the corners.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# EXTRACTED WIRES
# The top's own SPEF is read as it is, and each partition's SPEF once for every copy, under the copy's instance name.
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# Clocks propagate through the built trees. Netlists from before the tree keep ideal clocks.
set ::env(SIGNOFF_MODE) func
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's bound on the packet reset at the partitions' pins names pins that are not endpoints once the design is flat.
# It is applied again at the partitions' reset synchronizers, which are the endpoints behind those pins.
set reset_synchronizers [get_pins {u_chunk/u_reset_sync.stage*/RESETN u_slice*/u_reset_sync.stage*/RESETN}]
set_max_delay -ignore_clock_latency [expr {1.5 * [get_property [get_clocks pkt_clk] period]}] -from [get_ports pkt_rst_n] -to $reset_synchronizers

# The partitions' SDCs give the typical-only SRAM views twice the cell derate. The top's SDC doesn't reach them, so the derate is repeated here.
set macros [get_lib_cells [lmap macro $::env(FLAT_MACROS) { string cat */ $macro }]]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# CHECK OF THE CORNER
set corner $::env(FLAT_CORNER)
if {$corner eq "SS"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}

proc path_summary {paths} {
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] / 1000.0}]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return [list $slack "$from -> $to"]
}

# WHOLE DESIGN
set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  puts "flat $check $corner FAIL no constrained path"
  exit 1
}
lassign [path_summary $worst] wns worst_path
set tns [expr {[total_negative_slack -$delay] / 1000.0}]
set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# REPLICA ROUTE
# From the slices' replica outputs through the top's merge to the chunk's TX store, its SRAM pins and clock gate.
set store_pins [get_pins -of_objects [get_cells u_chunk/u_tx_store*] -filter "direction == input"]
set replica [find_timing_paths -path_delay $delay -through [get_pins u_slice*/rep_*] -to $store_pins -group_path_count 1 -sort_by_slack]
if {[llength $replica] == 0} {
  puts "flat $check $corner FAIL no path from u_slice*/rep_* to u_chunk/u_tx_store*"
  exit 1
}
lassign [path_summary $replica] replica_slack replica_path

# INSIDE EACH PARTITION
# Paths that start and end in one partition, for comparison with the partition's own timing.
set inside {}
foreach block $::env(FLAT_BLOCKS) {
  set cells [get_cells $block/*]
  set paths [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    lappend inside [format "%s %.3f" $block [lindex [path_summary $paths] 0]]
  }
}

# REPORTS
set report $::env(FLAT_REPORT)
report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay $delay -through [get_pins u_slice*/rep_*] -to $store_pins -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

# VERDICT
set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
puts [format "flat %s %s %s WNS %.3f ns TNS %.3f ns, %d failing endpoints, worst %s, replica route %.3f ns %s, inside %s ns (%s)" \
  $check $corner $verdict $wns $tns $failing $worst_path $replica_slack $replica_path [join $inside ", "] $::env(FLAT_LABEL)]
if {$verdict eq "FAIL"} {
  exit 1
}
