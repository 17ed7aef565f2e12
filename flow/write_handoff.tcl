foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# NETLISTS
# Fill, tap and decap cells are the masters with supply pins only. The physical netlist keeps them, with the supply
# connections that give them a meaning.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
}

# RESOLVED CONSTRAINTS
# The port budgets count from the mean clock arrival, so the extracted wires are read before the SDC and the reference
# pins are those that sign-off picks.
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $::env(HANDOFF_CONSTRAINTS)
}
