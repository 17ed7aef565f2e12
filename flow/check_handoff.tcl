read_lef $::env(CHECK_TECH_LEF)
set design $::env(CHECK_DESIGN)
set label "handoff $::env(CHECK_REVISION) $design"

# ABSTRACT AGAINST THE LIBERTY VIEWS
# Every signal pin of the abstract must be a pin of the cell at each corner.
if {$::env(CHECK_VIEWS) ne ""} {
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster $design]
  set pins [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "$label abstract: [llength $pins] signal pins, [expr {double([$master getWidth]) / $microns}] x [expr {double([$master getHeight]) / $microns}] um"

  foreach lib $::env(CHECK_VIEWS) {
    read_liberty $lib
  }
  set cells [get_lib_cells */$design]
  if {[llength $cells] != [llength $::env(CHECK_VIEWS)]} {
    error "$label: [llength $cells] Liberty cells named $design in [llength $::env(CHECK_VIEWS)] files"
  }
  foreach cell $cells {
    set missing [lmap pin $pins { if {[llength [get_lib_pins -quiet [get_full_name $cell]/$pin]]} continue; set pin }]
    if {[llength $missing]} {
      error "$label: [get_full_name $cell] lacks [llength $missing] pins of the abstract, such as [lindex $missing 0]"
    }
    puts "$label Liberty: [get_full_name $cell] has every pin of the abstract"
  }
}

# NETLIST
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
puts "$label netlist: [file tail $::env(CHECK_NETLIST)] linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# TIMING ON THE HAND-OFF FILES
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  report_parasitic_annotation
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "$label timing: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_SPEF)], worst setup slack $setup ps, hold $hold ps"
}
