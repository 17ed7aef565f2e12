# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# FLOW SETTINGS AND LIMITS
# Settings come from the level's flow configuration, and the layer limits from its locked limits file. A later file's
# setting overrides an earlier one's, as in the flow.
set settings {}
foreach config_file $::env(CHECK_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
}
set limits {}
set limits_file [open $::env(CHECK_LIMITS)]
foreach line [split [read $limits_file] \n] {
  if {[regexp {^(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key value]} {
    dict set limits $key $value
  }
}
close $limits_file

proc result {name passed text} {
  upvar #0 failures failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-12s %-4s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc microns {value} {
  ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION
# Cells and taps with the macros over the core. The placed figure must leave the clock tree and repair their share below the routed target.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$::env(CHECK_UTILIZATION) ne ""} {
  set target $::env(CHECK_UTILIZATION)
  set lowest [expr {$target - $::env(CHECK_UTILIZATION_SPAN)}]
  set sized [expr {100.0 * [dict get $settings CORE_TARGET_UTILIZATION]}]
  result utilization [expr {$utilization <= $target && $utilization >= $lowest && abs($sized - $target) < 0.5}] \
    [format "%.1f%% placed, allowed %.1f%% to %.1f%%, core sized for %.1f%%" $utilization $lowest $target $sized]
}

# A routed layout with a routed target is held to it on both sides.
if {[info exists ::env(CHECK_UTILIZATION_ROUTED)]} {
  set target $::env(CHECK_UTILIZATION_ROUTED)
  set span $::env(CHECK_UTILIZATION_ROUTED_SPAN)
  set sized [expr {100.0 * [dict get $settings CORE_TARGET_UTILIZATION]}]
  result utilization [expr {abs($utilization - $target) <= $span && abs($sized - $target) < 0.5}] \
    [format "%.2f%% routed, allowed %.2f%% to %.2f%%, core sized for %.1f%%" $utilization [expr {$target - $span}] [expr {$target + $span}] $sized]
}

# OUTLINE AND CHANNELS
# The top is a rectangle near its aspect target, and no plain channel between neighbouring partitions is wider than the limit.
# With a minimum set, every gap up to the limit, east-west or north-south, is a channel of top logic and must be as
# wide as the minimum. A wider gap is open spine.
if {$::env(CHECK_ASPECT) ne ""} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set aspect_span [expr {[info exists ::env(CHECK_ASPECT_SPAN)] ? $::env(CHECK_ASPECT_SPAN) : 0.1}]
  set widest 0.0
  set narrowest ""
  foreach macro $macros {
    set box [$macro getBBox]
    set gap_east ""
    set gap_north ""
    foreach neighbour $macros {
      set other [$neighbour getBBox]
      if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] && [$other xMin] >= [$box xMax]} {
        set gap [microns [expr {[$other xMin] - [$box xMax]}]]
        if {$gap_east eq "" || $gap < $gap_east} { set gap_east $gap }
      }
      if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other yMin] - [$box yMax]}]]
        if {$gap_north eq "" || $gap < $gap_north} { set gap_north $gap }
      }
    }
    if {$gap_east ne ""} { set widest [expr {max($widest, $gap_east)}] }
    foreach gap [list $gap_east $gap_north] {
      if {$gap ne "" && $gap <= $::env(CHECK_CHANNEL) && ($narrowest eq "" || $gap < $narrowest)} {
        set narrowest $gap
      }
    }
  }
  set aspect_text [format "target %.2f:1" $::env(CHECK_ASPECT)]
  if {[info exists ::env(CHECK_ASPECT_SPAN)]} {
    set aspect_text [format "allowed %.2f:1 to %.2f:1" [expr {$::env(CHECK_ASPECT) - $aspect_span}] [expr {$::env(CHECK_ASPECT) + $aspect_span}]]
  }
  set passed [expr {abs($aspect - $::env(CHECK_ASPECT)) <= $aspect_span && $widest <= $::env(CHECK_CHANNEL)}]
  set text [format "%.1f x %.1f um, %.2f:1 (%s), widest channel between partitions %.2f um (limit %s)" \
    [microns [$die dx]] [microns [$die dy]] $aspect $aspect_text $widest $::env(CHECK_CHANNEL)]
  if {[info exists ::env(CHECK_CHANNEL_MIN)]} {
    set passed [expr {$passed && ($narrowest eq "" || $narrowest >= $::env(CHECK_CHANNEL_MIN))}]
    append text [format ", narrowest %s (minimum %s)" [expr {$narrowest eq "" ? "none" : [format "%.2f um" $narrowest]}] \
      $::env(CHECK_CHANNEL_MIN)]
  }
  result outline $passed $text
}

# MACRO KEEP-OUTS
# No cell stands in a macro's halo, and no macro in another's halo or outside the core. Cells are judged only once they are legalized, since global placement still lets them overlap the halos.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders 0
set outside 0
set crowded 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {$::env(CHECK_LEGALIZED)} {
    foreach inst $cells {
      set other [$inst getBBox]
      if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
        incr intruders
      }
    }
  }
  foreach neighbour $macros {
    if {$neighbour eq $macro} continue
    set other [$neighbour getBBox]
    if {[$other xMax] > [$box xMin] - $halo_x && [$other xMin] < [$box xMax] + $halo_x && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
      incr crowded
    }
  }
}
set halo_text [expr {$::env(CHECK_LEGALIZED) ? "$intruders cells in halos" : "cells in halos not judged before legalization"}]
result keep-outs [expr {$intruders == 0 && $outside == 0 && $crowded == 0}] \
  "[llength $macros] macros, $halo_text, $crowded macros side by side within a halo, $outside outside the core"

# MACRO ORIENTATION
# Macros stand upright. Their pins, on one long side, face the logic across a channel, never the core edge.
set channel [ord::microns_to_dbu $::env(CHECK_PIN_CHANNEL)]
set wrong {}
set oriented {}
foreach macro $macros {
  if {[string match $::env(CHECK_ORIENTED) [[$macro getMaster] getName]]} {
    lappend oriented $macro
  }
}
foreach macro $oriented {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  set pin_box ""
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$mterm getBBox]
    break
  }
  set master [$macro getMaster]
  set upright [expr {$orient in {R0 MY MX R180} && [$master getHeight] > [$master getWidth]}]
  set pins_west [expr {[$pin_box xMin] < [$master getWidth] / 2}]
  if {$orient in {MY R180}} {
    set pins_west [expr {!$pins_west}]
  }
  if {$pins_west} {
    set clearance [expr {[$box xMin] - [$core xMin]}]
  } else {
    set clearance [expr {[$core xMax] - [$box xMax]}]
  }
  if {!$upright || $clearance < $channel} {
    lappend wrong "[$macro getName] ($orient)"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  "[expr {[llength $oriented] - [llength $wrong]}] of [llength $oriented] upright with pins toward the logic [join $wrong {, }]"

# PIN SIDES
# Each port must stand on the side that the first matching pattern names.
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $::env(CHECK_PIN_SIDES) {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  set at [lindex [lsort -integer -index 1 $distances] 0 0]
  incr counted
  if {$at ne $side} {
    lappend misplaced "$name ($at, not $side)"
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[expr {$counted - [llength $misplaced]}] of $counted ports on their side [join [lrange $misplaced 0 9] {, }]"

# ROUTING LAYERS
# The flow's top routing layer is the specification's, and no pin stands above it. Supply pins are on the supply layer.
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
set flow_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set setting_ok [expr {$flow_layer eq $top_layer}]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_ok [expr {$supply_layers eq [list $supply_layer]}]
result layers [expr {$setting_ok && $high_pins == 0 && $supply_ok}] \
  "flow routes to $flow_layer (limit $top_layer), $high_pins signal pins above it, supply pins on [join $supply_layers { }] (limit $supply_layer)"

# SCAN CHAINS
# Each chain is traced from scan_in through the scan flops' SI pins to scan_out, across buffers and inverters. Every scan flop must sit in one chain, and no chain may end on a synchronizer's first stage.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $term eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chained {}
set chain_text {}
set broken 0
set first_port [dict get $settings SCAN_FIRST_PORT]
for {set chain $first_port} {$chain < $first_port + [dict get $settings SCAN_CHAINS]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= [llength $cells]} {
    set loads [next_loads $net]
    set flop [lsearch -inline -index 0 $loads flop]
    set exit [lsearch -inline -index 0 $loads port]
    if {$flop ne ""} {
      set last [lindex $flop 1]
      lappend chained [$last getName]
      incr length
      set net [[$last findITerm QN] getNet]
    } else {
      if {$exit ne ""} {
        set ended [[lindex $exit 1] getName]
      }
      set net NULL
    }
  }
  set bad_end 0
  if {$last ne ""} {
    foreach pattern [dict get $settings SCAN_SYNC_FIRST] {
      if {[string match $pattern [$last getName]]} {
        set bad_end 1
      }
    }
  }
  if {$length == 0 || $ended ne "scan_out\[$chain\]" || $bad_end} {
    incr broken
  }
  lappend chain_text "$chain: $length to [expr {$ended eq {} ? {nothing} : $ended}]"
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set unique [llength [lsort -unique $chained]]
result scan [expr {$broken == 0 && $unique == $scan_flops && $unique == [llength $chained] && $scan_flops > 0}] \
  "$scan_flops scan flops, $unique in chains ([join $chain_text {; }])"

# VERDICT
if {$failures} {
  puts "Floorplan check: $failures checks failed"
  exit 1
}
puts "Floorplan check: all passed"
