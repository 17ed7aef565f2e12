# CHAIN ORDER
# The flops are cut into as many strips along the pin edge as there are chains. Each chain climbs away from the pin edge in one half of its strip and comes back in the other, so that it starts and ends beside its scan ports.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set edge $::env(SCAN_PIN_EDGE)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    switch $edge {
      bottom { set along $x; set away $y }
      top { set along $x; set away [expr {-$y}] }
      left { set along $y; set away $x }
      right { set along $y; set away [expr {-$x}] }
    }
    lappend flops [list $along $away [$inst getName] $inst]
  }
}
set total [llength $flops]
if {$total < 2 * $chains} {
  utl::error FLW 902 "Only $total scan flops for $chains chains."
}
set flops [lsort -integer -index 0 [lsort -dictionary -index 2 $flops]]

# CLOCK DOMAINS
# Flops of a clock named in SCAN_CLOCK_CHAINS take a chain of their own at the end, because a link from one clock tree to another has its hold unchecked where shift mode times the clocks apart.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 903 "No clock port found for [$inst getName]."
}

set own_clocks {}
if {[info exists ::env(SCAN_CLOCK_CHAINS)]} {
  set own_clocks $::env(SCAN_CLOCK_CHAINS)
}
set shared_flops {}
set domains {}
foreach clock $own_clocks {
  dict set domains $clock {}
}
foreach entry $flops {
  set clock [expr {[llength $own_clocks] ? [clock_port [lindex $entry 3]] : {}}]
  if {$clock in $own_clocks} {
    dict lappend domains $clock $entry
  } else {
    lappend shared_flops $entry
  }
}
set groups [list [expr {$chains - [llength $own_clocks]}] $shared_flops]
foreach clock $own_clocks {
  if {[llength [dict get $domains $clock]] < 2} {
    utl::error FLW 904 "Clock $clock has too few scan flops for a chain of its own."
  }
  lappend groups 1 [dict get $domains $clock]
  puts "Scan: [llength [dict get $domains $clock]] flops on $clock take a chain of their own"
}

proc flop_output {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# STITCHING
# A chain never ends on a synchronizer's first stage, whose output would reach scan_out unresolved: such a flop trades places with the one before it.
set chain 0
foreach {group_chains group_flops} $groups {
  for {set member 0} {$member < $group_chains} {incr member} {
    set group_total [llength $group_flops]
    set strip [lrange $group_flops [expr {$member * $group_total / $group_chains}] [expr {($member + 1) * $group_total / $group_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set members [lmap entry [concat $outward $inward] { lindex $entry 3 }]
    set tail [lindex $members end]
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [$tail getName]]} {
        set members [lreplace $members end-1 end $tail [lindex $members end-1]]
      }
    }

    set port_index [expr {$::env(SCAN_FIRST_PORT) + $chain}]
    set source [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$port_index"]
      [$block findBTerm "scan_in\[$port_index\]"] connect $source
    }
    foreach inst $members {
      [$inst findITerm SI] connect $source
      set source [flop_output $inst]
    }

    # The RTL ties scan_out low. The last flop drives the port, and the tie cell and port buffers that drove it go.
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
        break
      }
      set next NULL
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
    puts "Scan: chain $port_index has [llength $members] flops, ends at [[lindex $members end] getName]"
    incr chain
  }
}
