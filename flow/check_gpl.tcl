# LAYOUT AND CONSTRAINTS
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# CONSTRAINTS COVER THE DESIGN
# check_setup lists unconstrained endpoints, unclocked registers and ports without delays. The caller fails on any of its warnings, and on a pattern that matched nothing while the constraints were read.
check_setup -verbose

# SUPPLY
# Every supply pin is on its net. Macro placement is held by the floorplan check that follows.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "Supply pins without a net: $unconnected"
if {$unconnected} {
  exit 1
}
