# SRAM CLOCK PINS
# Each SRAM clock pin rejoins its gate's output. An SRAM clock pin loads its gate with 25 fF, which the smallest gate drives in about 200 ps, so the gate is turned into a stronger one of the same pins.
set db [ord::get_db]
set strong [$db findMaster $::env(MACRO_CLOCK_GATE)]
set gates {}
foreach {iterm net} $::macro_clock_pins {
  $iterm connect $net
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster $strong
      lappend gates $gate $iterm
    }
  }
}

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# A gate that hangs on a leaf of the register tree clocks its SRAM a gate delay after the registers. Each gate moves up its branch to the tree net from which its SRAM's clock lands nearest the registers' mean arrival.
proc pin_arrival {name} {
  get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise
}
set corner [lindex $::env(CORNERS) 0]
foreach {gate sram_pin} $gates {
  set clock_term [$gate findITerm CLK]
  set gate_name [$gate getName]
  set sram_name "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
  set clock [lindex [get_property [get_pins [string map {[ \\[ ] \\]} $sram_name]] clocks] 0]
  set target [mean_clock_arrival [get_name $clock] $corner]
  set offset [expr {[pin_arrival $sram_name] - [pin_arrival $gate_name/CLK]}]
  set best [$clock_term getNet]
  set best_gap [expr {abs([pin_arrival $gate_name/CLK] + $offset - $target)}]
  set net $best
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set gap [expr {abs([pin_arrival $driver_name] + $offset - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    if {$input eq ""} break
    set net $input
  }
  if {$best ne [$clock_term getNet]} {
    $clock_term disconnect
    $clock_term connect $best
  }
  puts [format "Clock tree: %s on %s, SRAM clock %.0f ps from the mean" $gate_name [$best getName] $best_gap]
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
