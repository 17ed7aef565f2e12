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
# A gate that hangs on a leaf of the register tree clocks its SRAM a gate delay after the registers. Each gate moves up its branch to the tree net from which its SRAM's clock lands nearest the registers' mean arrival, judged at the worse of the corners, because the gate and the wire to the SRAM scale less from slow to fast than the tree's buffers.
proc pin_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner [get_pins [string map {[ \\[ ] \\]} $name]]]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Each gate stands beside its SRAM's clock pin. A long gated wire has the same delay at both corners, which puts the SRAM clock late at the fast one.
foreach {gate sram_pin} $gates {
  set pin_box [$sram_pin getBBox]
  set macro_box [[$sram_pin getInst] getBBox]
  set gap [ord::microns_to_dbu 1.0]
  set x [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [[$gate getMaster] getWidth] - $gap : [$macro_box xMax] + $gap}]
  $gate setLocation $x [$pin_box yMin]
}
detailed_placement
estimate_parasitics -placement

proc sram_clock_gap {sram_name targets} {
  set gap 0
  foreach corner $::env(CORNERS) {
    set gap [expr {max($gap, abs([pin_arrival $sram_name $corner] - [dict get $targets $corner]))}]
  }
  return $gap
}

# The tree's levels lie about 60 ps apart at the slow corner, so on each net up the branch a buffer ahead of the gate is tried as well, to take up what is left.
proc try_gate_clock {gate_name sram_name targets net cell} {
  set clock_term [[ord::get_db_block] findITerm $gate_name/CLK]
  $clock_term disconnect
  $clock_term connect $net
  if {$cell ne ""} {
    lassign [[$clock_term getInst] getLocation] x y
    # Brackets and dots in a new net's name break the extracted SPEF, so the name is spelled with underscores.
    set delay_name [string map {[ _ ] _ . _ \\ {}} ${gate_name}_delay]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/CLK] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $delay_name -net_name $delay_name
  }
  estimate_parasitics -placement
  return [sram_clock_gap $sram_name $targets]
}

proc undo_gate_clock {gate_name cell} {
  if {$cell eq ""} return
  set term [[ord::get_db_block] findITerm $gate_name/CLK]
  remove_buffers [get_cells [[[net_driver [$term getNet]] getInst] getName]]
}

foreach {gate sram_pin} $gates {
  set gate_name [$gate getName]
  set sram_name [iterm_name $sram_pin]
  set clock [get_name [lindex [get_property [get_pins [string map {[ \\[ ] \\]} $sram_name]] clocks] 0]]
  set targets {}
  foreach corner $::env(CORNERS) {
    dict set targets $corner [mean_clock_arrival $clock $corner]
  }
  set nets {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne ""} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend nets $net
    set next ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  set best_gap ""
  foreach net $nets {
    foreach cell [concat {{}} $::env(MACRO_CLOCK_DELAY_CELLS)] {
      set gap [try_gate_clock $gate_name $sram_name $targets $net $cell]
      undo_gate_clock $gate_name $cell
      if {$best_gap eq "" || $gap < $best_gap} {
        set best_gap $gap
        set best [list $net $cell]
      }
    }
  }
  lassign $best net cell
  try_gate_clock $gate_name $sram_name $targets $net $cell
  puts [format "Clock tree: %s on %s%s, SRAM clock %.0f ps from the mean" $gate_name [$net getName] \
    [expr {$cell eq "" ? "" : " behind $cell"}] $best_gap]
}
detailed_placement
estimate_parasitics -placement

# LATE CLOCK GATES
# A gate named in LATE_CLOCK_GATES takes its clock through one more buffer, so that an enable which arrives late in the cycle gets that much more time. Its registers then launch that much later.
if {[info exists ::env(LATE_CLOCK_GATES)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set gate_name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $::env(LATE_CLOCK_GATES) {
      if {[string match $pattern $gate_name]} {
        lassign [$inst getLocation] x y
        # Brackets and dots in a new net's name break the SPEF of the final report, so the name is spelled with underscores.
        set late_name [string map {[ _ ] _ . _ \\ {}} ${gate_name}_late]
        insert_buffer -buffer_cell $::env(LATE_CLOCK_GATE_CELL) -load_pins [get_pins [string map {[ \\[ ] \\]} $gate_name]/CLK] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $late_name -net_name $late_name
        puts "Clock tree: $gate_name behind $::env(LATE_CLOCK_GATE_CELL)"
        # LATE_CLOCK_GATE_STAGES puts further buffers in series, where the registers behind the gate can launch later still.
        if {[info exists ::env(LATE_CLOCK_GATE_STAGES)]} {
          for {set stage 2} {$stage <= $::env(LATE_CLOCK_GATE_STAGES)} {incr stage} {
            insert_buffer -buffer_cell $::env(LATE_CLOCK_GATE_CELL) -load_pins [get_pins [string map {[ \\[ ] \\]} $gate_name]/CLK] \
              -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $late_name$stage -net_name $late_name$stage
            puts "Clock tree: $gate_name behind $::env(LATE_CLOCK_GATE_CELL), stage $stage"
          }
        }
        # A faster gate (LATE_CLOCK_GATE_MASTER) takes off part of the enable's setup time and clocks its registers earlier.
        if {[info exists ::env(LATE_CLOCK_GATE_MASTER)]} {
          $inst swapMaster [[ord::get_db] findMaster $::env(LATE_CLOCK_GATE_MASTER)]
          puts "Clock tree: $gate_name is $::env(LATE_CLOCK_GATE_MASTER)"
        }
        break
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# PORT BUFFERS
# Repair took out the only buffer between apb_presetn and its logic at the top. The buffers of the reset inputs are therefore kept from repair, and an input without one gets one, which is kept as well. Other inputs' buffers stay free, since repair sizes those on the issue path.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    if {[$bterm getName] in $::env(RESET_PORTS)} {
      $first setDoNotTouch 1
    }
    continue
  }
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  set buffer_name [string map {[ _ ] _} [$bterm getName]]_port
  lassign [$first getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $load_pins] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name $buffer_name
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  puts "Port buffers: [$bterm getName] takes $buffer_name"
}

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(PROJECT_DIR)/flow/report_stage.tcl
