# LEVEL AND FILES
set level $::env(SYNTH_LEVEL)
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner sets the netlist. RVT comes first and sets the units, LVT follows for speed, and SLVT is left to layout repair, which keeps it under the cap.
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach view [split [string trim $::env(SYNTH_BLOCK_LIBS)]] {
  if {$view ne ""} {
    read_liberty $view
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_wire_rc -signal -layers {M4 M5}

# CELLS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the flow swaps it for SDFH. Scan flops and clock gates come from the flow and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
# Registers keep their names and stored polarity, so scan stitching finds the synchronizers and the netlist proves against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes {}
foreach block [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$block ne ""} {
    lappend blackboxes -blackbox $block
  }
}
read_rtl -top $level -language 1800-2017 {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, which a zero latency gives before the tree exists
set_clock_latency 0 [all_clocks]

# Clock gates stay, also one that a mode holds open
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$level.v
