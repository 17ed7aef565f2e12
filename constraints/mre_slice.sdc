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

# The SRAM and register file views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]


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
set replica_share 0.80
set test_share 0.80
if {$mode eq "shift"} {
  set test_share 0.50
  set registered_share 0.50
  set replica_share 0.50
}

# A floorplan with a shorter replica or scan wire in the top gives this partition more of the period there
if {$mode eq "func" && [info exists ::env(REPLICA_SHARE)]} {
  set replica_share $::env(REPLICA_SHARE)
}
if {$mode eq "func" && [info exists ::env(TEST_SHARE)]} {
  set test_share $::env(TEST_SHARE)
}

# Announce, decoded ack, timeout, credit return, configuration
set registered_inputs [get_ports {slice_id* ann_valid ann_slot* ann_group* dack_valid dack_dest* dack_type* dack_psn* dack_sack* dack_credit* tmo_valid tmo_dest* rcr_valid cfg_retry_limit* cfg_wr_valid cfg_wr_sel* cfg_wr_addr* cfg_wr_data*}]
set_input_delay {*}$outside -max [expr {$registered_share * $pkt_period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

set registered_outputs [get_ports {ann_credit dack_free ret_valid ret_slot* ret_failed prg_valid prg_dest* cfg_wr_done}]
set_output_delay {*}$outside -max [expr {$registered_share * $pkt_period}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Replica
# The replica leaves its output register for the merge in the top and the TX store address in the chunk partition within the same cycle, so the slice keeps only a fifth of the period.
set replica_outputs [get_ports {rep_valid rep_desc*}]
set_output_delay {*}$outside -max [expr {$replica_share * $pkt_period}] $replica_outputs
set_output_delay {*}$outside -min 0 $replica_outputs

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
