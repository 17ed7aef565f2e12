# MODE AND PERIOD
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set pkt_period 1066.7
if {[info exists ::env(PKT_PERIOD_PS)]} {
  set pkt_period $::env(PKT_PERIOD_PS)
}
set apb_period 10000.0
if {$mode eq "shift"} {
  set pkt_period 10000.0
}

# CLOCKS
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay


# TEST MODE
# Sign-off holds scan_en by mode. The flow leaves it free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pkt_clk]
set apb_outside [at_mean_arrival apb_pclk]

set issue_share 0.65
set ack_share 0.40
set host_share 0.45
set apb_share 0.50
set test_share 0.50
if {$mode eq "shift"} {
  set issue_share 0.50
  set ack_share 0.50
  set host_share 0.50
}

# Issue
set issue_inputs [get_ports iss_ready]
set issue_outputs [get_ports {iss_valid iss_desc*}]
set_input_delay {*}$outside -max [expr {$issue_share * $pkt_period}] $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max [expr {$issue_share * $pkt_period}] $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# Ack
set ack_inputs [get_ports {ack_valid ack_data*}]
set_input_delay {*}$outside -max [expr {$ack_share * $pkt_period}] $ack_inputs
set_input_delay {*}$outside -min 0 $ack_inputs
set_output_delay {*}$outside -max [expr {$ack_share * $pkt_period}] [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# Post and completion
set host_inputs [get_ports {post_valid post_desc* cmpl_ready}]
set host_outputs [get_ports {post_ready cmpl_valid cmpl_data*}]
set_input_delay {*}$outside -max [expr {$host_share * $pkt_period}] $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max [expr {$host_share * $pkt_period}] $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {$apb_share * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {$apb_share * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
# The last chain holds the APB domain's flops, so its ports are timed against apb_pclk.
set pkt_scan_in {}
set pkt_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend pkt_scan_in "scan_in\[$chain\]"
  lappend pkt_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en $pkt_scan_in]]
set test_outputs [get_ports $pkt_scan_out]
set apb_scan_in [get_ports {scan_in[23]}]
set apb_scan_out [get_ports {scan_out[23]}]
set_input_delay {*}$outside -max [expr {$test_share * $pkt_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$test_share * $pkt_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set_input_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# CLOCK CROSSINGS
# APB requests and replies cross in a four-phase level handshake through two-flop synchronizers. Each direction keeps a bound of one packet period, so the request and its bus stay within one cycle of each other, and has no hold check.
set_max_delay -ignore_clock_latency $pkt_period -from [get_clocks pkt_clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency $pkt_period -from [get_clocks apb_pclk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks pkt_clk]

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free and gives its setup nine periods, because it changes only between shift and capture at the 100 MHz test clock.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]

  # The crossing bound into the APB domain outranks the multicycle path, so scan_en gets the same nine periods there by a bound of its own.
  set_max_delay [expr {9 * $pkt_period}] -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

# RESETS
# Both resets are asserted asynchronously and released through reset synchronizers, so each keeps a bound of one period of its own clock, counted with its input delay, and no hold check.
set_input_delay {*}$outside -max [expr {0.50 * $pkt_period}] [get_ports pkt_rst_n]
set_input_delay {*}$outside -min 0 [get_ports pkt_rst_n]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]

# pkt_rst_n reaches the packet and APB synchronizers within one packet period
set_max_delay -ignore_clock_latency $pkt_period -from [get_ports pkt_rst_n]
set_false_path -hold -from [get_ports pkt_rst_n]

# apb_presetn reaches the APB synchronizer within one APB period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# The partitions take pkt_rst_n raw and synchronize it inside, where their views hold no check on it, so the bound ends at their pins.
# Its input delay counts from the mean clock arrival at the top's registers, which the tree puts about 0.4 of a period after the clock port, level with the partitions' own registers. A partition pin has no clock, so its bound counts from the port and is one and a half periods.
set_max_delay -ignore_clock_latency [expr {1.5 * $pkt_period}] -from [get_ports pkt_rst_n] -to [get_pins {u_chunk/pkt_rst_n u_slice*/pkt_rst_n}]
set_false_path -hold -to [get_pins {u_chunk/pkt_rst_n u_slice*/pkt_rst_n}]
