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
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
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
}
