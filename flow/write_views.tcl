# DESIGN AT ONE CORNER
# Each corner's view comes from a session of its own, because a session with several corners gives the fast view the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(VIEW_WITHOUT_DRIVERS) 1

# A routed partition is timed on its built tree and extracted wires, so that its arcs carry the tree's insertion delay.
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
}

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
