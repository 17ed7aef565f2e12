# DESIGN AT BOTH CORNERS
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same parasitics.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

source $::env(PROJECT_DIR)/flow/report_stage.tcl
