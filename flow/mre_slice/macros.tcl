# CORE EDGES
# Pins face the spine on the south edge, so the macros take the north part of the core. Every macro has its pins on the west long side in R0, and MY turns them east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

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

# MACROS BY ROLE
set banks [macros_of fakeram7_256x32]
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected 4 window banks, found [llength $banks]."
}
set group [lindex [macros_of fakeram_256x64] 0]
set regfiles [macros_of fakeregfile_64x64]
set psn [lindex $regfiles 0]
foreach inst $regfiles {
  if {[string match -nocase $::env(PSN_RF_MATCH) [$inst getName]]} {
    set psn $inst
  }
}
set sack [lindex [lsearch -all -inline -not -exact $regfiles $psn] 0]
set roles [dict create bank0 [lindex $banks 0] bank1 [lindex $banks 1] bank2 [lindex $banks 2] bank3 [lindex $banks 3] \
  group $group psn $psn sack $sack]

if {[info exists ::env(MACRO_ROW)]} {
  # NORTH ROW
  # A wide, low core has no room for two banks on a short edge, so every macro stands upright along the north edge, in
  # the order given from west to east. Two macros whose pins face each other share a channel, and two that stand back
  # to back keep only their halos apart. The width left over is shared out among the pin channels.
  set row {}
  foreach {role orient} $::env(MACRO_ROW) {
    lappend row [dict get $roles $role] $orient
  }
  set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
  set used 0.0
  set pin_channels 0
  set gaps {}
  foreach {inst orient} $row {next_inst next_orient} [lrange $row 2 end] {
    lassign [macro_size $inst] width height
    set used [expr {$used + $width}]
    if {$next_inst eq ""} break
    if {$orient eq "MY" || $next_orient eq "R0"} {
      lappend gaps pin
      incr pin_channels
    } else {
      lappend gaps back
      set used [expr {$used + $back_gap}]
    }
  }
  set pin_channel [expr {($core_right - $core_left - $used) / max($pin_channels, 1)}]
  set x $core_left
  foreach {inst orient} $row gap [concat $gaps last] {
    lassign [macro_size $inst] width height
    put_macro $inst $x [expr {$core_top - $height}] $orient
    set x [expr {$x + $width + ($gap eq "pin" ? $pin_channel : $back_gap)}]
  }
  puts [format "North row: pin channels %.2f um" $pin_channel]
} else {
  # WINDOW BANKS
  # Banks 0 and 2 stand on the west edge, mirrored, and banks 1 and 3 on the east edge, flush with the core from the north corner down.
  set bank_gap 2.16
  foreach inst $banks bank {0 1 2 3} {
    lassign [macro_size $inst] width height
    set level [expr {$bank / 2}]
    set y [expr {$core_top - ($level + 1) * $height - $level * $bank_gap}]
    if {$bank % 2 == 0} {
      put_macro $inst $core_left $y MY
    } else {
      put_macro $inst [expr {$core_right - $width}] $y R0
    }
  }

  # FAR EDGE
  # The group RAM stands in the middle of the north edge with its pins west. The PSN regfile, mirrored, faces it across the wider channel, and the SACK regfile faces the group RAM's back across a channel of its own.
  lassign [macro_size $group] group_width group_height
  lassign [macro_size $psn] psn_width psn_height
  lassign [macro_size $sack] sack_width sack_height
  set shared_channel 14.0
  set sack_channel 10.0

  set group_x [expr {$core_middle - $group_width / 2 + $shared_channel / 2}]
  put_macro $group $group_x [expr {$core_top - $group_height}] R0
  put_macro $psn [expr {$group_x - $shared_channel - $psn_width}] [expr {$core_top - $psn_height}] MY
  put_macro $sack [expr {$group_x + $group_width + $sack_channel}] [expr {$core_top - $sack_height}] R0
}
