# THRESHOLD SWAPS ALONG FAILING PATHS
# A swap keeps the cell's footprint and pins, because the kit's three threshold flavours differ only in their implant
# layers. Placement and wires stay, and only the extraction and the stream are redone.

proc faster_flavour {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# Registers, clock cells, dont_touch port buffers and macros keep their cells, so that the clock tree, the registers'
# own timing and the reset inputs stay as frozen. A cell on a path from a protected port keeps its flavour too, because
# hold at that port is closed against this level's view at the next level up.
proc swappable {inst protected_ports} {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || [faster_flavour [get_property $cell name]] eq "" || [get_property $cell is_sequential]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [get_property $pin clocks]]} {
      return 0
    }
  }
  if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength $protected_ports] && [llength [find_timing_paths -path_delay min -from $protected_ports -through $pin -scene fast]]} {
      return 0
    }
  }
  return 1
}

proc hold_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach scene {slow fast} {
      set path [find_timing_paths -path_delay min -through $pin -scene $scene]
      if {[llength $path]} {
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
  }
  return $worst
}

# Each pass takes the failing paths into the group's endpoints and swaps the slowest swappable stage of each path one
# flavour faster. A swap that takes hold through the cell under the floor at either corner is taken back, and that
# cell is not tried again.
proc swap_group {group endpoints target_ps hold_floor_ps max_passes protected_ports} {
  set swaps {}
  set refused {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -to $endpoints -group_path_count 2000 -endpoint_path_count 4 \
      -slack_max $target_ps -scene slow]
    if {[llength $paths] == 0} {
      break
    }

    set chosen {}
    foreach path $paths {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
        }
        set previous $arrival
      }
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        set name [lindex $stage 1]
        if {[dict exists $chosen $name] || [dict exists $refused $name]} {
          continue
        }
        if {![swappable [get_cells $name] $protected_ports]} {
          dict set refused $name 1
          continue
        }
        dict set chosen $name 1
        break
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }

    set kept 0
    foreach name [dict keys $chosen] {
      set inst [get_cells $name]
      set master [get_property [get_property $inst liberty_cell] name]
      set faster [faster_flavour $master]
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      set hold [hold_slack_through $inst]
      if {$hold < $hold_floor_ps} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        dict set refused $name 1
        puts "eco: $group pass $pass kept $name at $master, hold through it would be [format %.1f $hold] ps"
        continue
      }
      lappend swaps [list $name $master $faster]
      incr kept
    }
    puts "eco: $group pass $pass swapped $kept of [dict size $chosen] cells on [llength $paths] paths under the target"
  }
  return $swaps
}
