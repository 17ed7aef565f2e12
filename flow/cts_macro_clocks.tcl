# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well before the registers. Their clock pins leave the net while the tree is built, so that their clock gates stand as ordinary sinks of the register tree, and rejoin it afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [expr {[llength $::macro_clock_pins] / 2}] SRAM clock pins set aside"
