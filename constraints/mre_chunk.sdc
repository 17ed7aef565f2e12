# MODE AND PERIOD
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set pkt_period 1066.7
if {[info exists ::env(PKT_PERIOD_PS)]} {
  set pkt_period $::env(PKT_PERIOD_PS)
}
if {$mode eq "shift"} {
  set pkt_period 10000.0
}

# CLOCKS
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]


# TEST MODE
# Sign-off holds scan_en by mode. The flow leaves it free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT ELECTRICAL
# Timing views are written without drivers, because the view would count the clock port's driver into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pkt_clk]

set registered_share 0.70
set edge_share 0.80
set store_address_share 0.75
set store_address_hold_share 0.10
set store_data_share 0.65
set ack_hold_share 0.05
set test_share 0.80
if {$mode eq "shift"} {
  set test_share 0.50
  set registered_share 0.50
  set edge_share 0.50
  set store_address_share 0.50
  set store_address_hold_share 0.01
  set store_data_share 0.50
  set ack_hold_share 0.005
}

# A floorplan with a shorter ack, completion-ready or scan wire in the top gives this partition more of the period there
set completion_ready_share $registered_share
if {$mode eq "func" && [info exists ::env(TEST_SHARE)]} {
  set test_share $::env(TEST_SHARE)
}
if {$mode eq "func" && [info exists ::env(ACK_SHARE)]} {
  set edge_share $::env(ACK_SHARE)
}
if {$mode eq "func" && [info exists ::env(COMPLETION_READY_SHARE)]} {
  set completion_ready_share $::env(COMPLETION_READY_SHARE)
}

# Post, completion, retire, progress, credits, configuration
set registered_inputs [get_ports {post_valid post_desc* ann_credit* dack_free* ret_valid* ret_slot* ret_failed* prg_valid* prg_dest* act_valid act_dest* cfg_timeout*}]
set_input_delay {*}$outside -max [expr {$registered_share * $pkt_period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_input_delay {*}$outside -max [expr {$completion_ready_share * $pkt_period}] [get_ports cmpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cmpl_ready]

set registered_outputs [get_ports {post_ready cmpl_valid cmpl_data* ann_valid ann_slot* ann_group* dack_valid dack_dest* dack_type* dack_psn* dack_sack* dack_credit* tmo_valid tmo_dest*}]
set_output_delay {*}$outside -max [expr {$registered_share * $pkt_period}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Raw ack
# The top carries the ack from its east-edge pins to this partition's input register without a flop, so the wire across the top counts as outside.
# That wire runs round this partition, about 150 um with its repeaters, so the ack arrives no earlier than about 50 ps, 5% of the period and 0.5% of the test clock. The top's own timing holds that bound against this partition's view.
set ack_inputs [get_ports {ack_valid ack_data*}]
set_input_delay {*}$outside -max [expr {$edge_share * $pkt_period}] $ack_inputs
set_input_delay {*}$outside -min [expr {$ack_hold_share * $pkt_period}] $ack_inputs
set_output_delay {*}$outside -max [expr {$edge_share * $pkt_period}] [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# TX store read
# The address comes from a slice's output register through the merge in the top and goes straight to the TX store's pins, and the data leaves the store's pins for the issue queue in the top. Both are unregistered here.
set store_address [get_ports {txr_valid txr_slot*}]
# The address leaves a slice's output register and passes the top's merge, so it arrives no earlier than a tenth of the period. The top's own timing holds that bound against this partition's view.
# That path is the same in shift mode, where the bound stays at about 100 ps and is 1% of the 10 ns test clock.
set_input_delay {*}$outside -max [expr {$store_address_share * $pkt_period}] $store_address
set_input_delay {*}$outside -min [expr {$store_address_hold_share * $pkt_period}] $store_address
set_output_delay {*}$outside -max [expr {$store_data_share * $pkt_period}] [get_ports txr_data*]
set_output_delay {*}$outside -min 0 [get_ports txr_data*]

# Scan
# The top spends half the period on a scan port and its wire across the die, so the partition keeps a fifth inside, where every chain starts and ends beside its ports.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$test_share * $pkt_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$test_share * $pkt_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free and gives its setup nine periods, because it changes only between shift and capture at the 100 MHz test clock.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# RESET
# pkt_rst_n is asserted asynchronously and released through the reset synchronizer, so it keeps a bound of one period, counted with its input delay, and no hold check.
set_input_delay {*}$outside -max [expr {0.50 * $pkt_period}] [get_ports pkt_rst_n]
set_input_delay {*}$outside -min 0 [get_ports pkt_rst_n]
set_max_delay -ignore_clock_latency $pkt_period -from [get_ports pkt_rst_n]
set_false_path -hold -from [get_ports pkt_rst_n]
