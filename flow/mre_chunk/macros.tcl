# CORE EDGES
# Pins face the spine on the west edge. Every macro has its pins on the west long side in R0.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# place_macro snaps the pins onto the tracks, which can push a macro flush with the core edge a little past it. Such a macro steps back inside.
proc put_macro {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    if {$dx == 0 && $dy == 0} break
    set step [expr {0.1 * ($try + 1)}]
    set x [expr {$x + [ord::dbu_to_microns $dx] + ($dx > 0 ? $step : $dx < 0 ? -$step : 0)}]
    set y [expr {$y + [ord::dbu_to_microns $dy] + ($dy > 0 ? $step : $dy < 0 ? -$step : 0)}]
  }
  $inst setPlacementStatus LOCKED
}

set stores [macros_of fakeram7_128x64]
set tx_store [lindex $stores 0]
foreach inst $stores {
  if {[string match -nocase $::env(TX_STORE_MATCH) [$inst getName]]} {
    set tx_store $inst
  }
}
set completion_store [lindex [lsearch -all -inline -not -exact $stores $tx_store] 0]
set timer_ram [lindex [macros_of fakeram7_256x32] 0]

# TX STORE
# The TX store faces the txr_ pins across a channel in the middle of the west edge. Its address comes from the merge in the top and its data goes back there in the same cycle, so these wires are kept short.
lassign [macro_size $tx_store] width height
set channel 12.0
put_macro $tx_store [expr {$core_left + $channel}] [expr {($core_bottom + $core_top - $height) / 2}] R0

# EAST EDGE
# The timer RAM and the completion store stand flush with the east edge, away from the spine, with their pins toward the logic.
# A core too low to stack them puts them side by side instead (EAST_MACRO_CHANNEL), the timer RAM on the edge and the
# completion store west of it, with the timer RAM's pins facing the store's back across that channel.
lassign [macro_size $timer_ram] width height
if {[info exists ::env(EAST_MACRO_CHANNEL)]} {
  set core_middle [expr {($core_bottom + $core_top) / 2}]
  put_macro $timer_ram [expr {$core_right - $width}] [expr {$core_middle - $height / 2}] R0
  set store_right [expr {$core_right - $width - $::env(EAST_MACRO_CHANNEL)}]
  lassign [macro_size $completion_store] width height
  put_macro $completion_store [expr {$store_right - $width}] [expr {$core_middle - $height / 2}] R0
} else {
  put_macro $timer_ram [expr {$core_right - $width}] [expr {$core_top - $height}] R0
  lassign [macro_size $completion_store] width height
  put_macro $completion_store [expr {$core_right - $width}] $core_bottom R0
}
