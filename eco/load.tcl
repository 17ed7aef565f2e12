# DESIGN AT BOTH CORNERS
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AT THE ECO PERIOD
# The port budgets are shares of the period, so they scale with PKT_PERIOD_PS.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# EXTRACTED WIRES OF THE START
# The kit has one set of extraction rules, so both corners read the same parasitics. The port budgets count from the
# registers' mean clock arrival, which needs the wires, so the constraints are read again once they are in, and the
# wires after them, because a load set after the wires is timed wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_sdc $::env(LEVEL_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
