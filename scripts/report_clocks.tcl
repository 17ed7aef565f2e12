# LAYOUT AND CONSTRAINTS
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that a data port reaches, or that reach one, through logic alone. Scan, resets, macros and blocks are left out.
set registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|pkt_rst_n|apb_presetn)} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
    lappend data_outputs $port
  }
}
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -flat -only_cells] {
  dict set registers [get_full_name $cell] 1
}

# LATENCY AT THE CLOCK PINS
# The midpoint of early and late arrival of the rising edge of CLOCK_NAME, at the slow corner. Registers of other clocks are left out.
set latencies {}
foreach name [dict keys $registers] {
  set cell [get_cells $name]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    if {$::env(CLOCK_NAME) ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
}
if {![llength $latencies]} {
  puts "$::env(CLOCK_LEVEL) no port register with a clock arrival"
  exit 1
}

# BLOCK CLOCK PINS
# A hardened block's registers see its pin's arrival plus the insertion delay in its own view, which the block's own line gives.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      puts [format "%s block_pin %s arrival_ps %.1f" $::env(CLOCK_LEVEL) [get_full_name $pin] \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
    }
  }
}

set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "%s port_registers %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f" \
  $::env(CLOCK_LEVEL) [llength $latencies] $low $mean $high [expr {$high - $low}]]
