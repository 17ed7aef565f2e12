# LEGAL SITES FOR NEW AND RESIZED CELLS
# Every cell of the start is locked, so that the legalizer places only the new and resized ones and nothing else moves.
set block [ord::get_db_block]
set placed_now {}
foreach edit [layout_edits $snapshot] {
  lassign $edit name kind
  if {$kind in {added resized}} {
    dict set placed_now $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_now [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# INCREMENTAL ROUTING
# The wires of every net with a changed pin are taken out, so that the router draws them anew from their guides.
set edits [layout_edits $snapshot]
foreach net [edited_nets $edits] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT)
