# EDITS AGAINST THE START OF A ROUND
# Fill, decap and taps are left out: fill is laid again after every round, and taps never move.

proc layout_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    dict set snapshot [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Returns name, kind and change of each instance that differs from the snapshot. A change of flavour alone is a
# threshold swap, a change of drive a resize, a new name an added buffer and a new place a move.
proc layout_edits {snapshot} {
  set edits {}
  set now [layout_snapshot]
  dict for {name state} $now {
    if {![dict exists $snapshot $name]} {
      lappend edits [list $name added [lindex $state 0]]
      continue
    }
    set before [dict get $snapshot $name]
    set old [lindex $before 0]
    set new [lindex $state 0]
    if {$old ne $new} {
      regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
      regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
      lappend edits [list $name [expr {$old_base eq $new_base ? "threshold" : "resized"}] "$old $new"]
    } elseif {[lrange $before 1 end] ne [lrange $state 1 end]} {
      lappend edits [list $name moved "[lrange $before 1 end] [lrange $state 1 end]"]
    }
  }
  dict for {name state} $snapshot {
    if {![dict exists $now $name]} {
      lappend edits [list $name removed [lindex $state 0]]
    }
  }
  return $edits
}

# Signal nets whose pins changed place or shape: those of every resized, added or moved instance
proc edited_nets {edits} {
  set nets {}
  foreach edit $edits {
    lassign $edit name kind
    if {$kind eq "threshold" || $kind eq "removed"} {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
