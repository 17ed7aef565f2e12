# PARTITIONS
# Slices 0 and 1 stand north of the spine with their pins facing south, and slices 2 and 3 south of it, mirrored so that their pins face north. The chunk partition closes the spine's east end with its pins facing west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "Partition $name not found."
  }
  return $inst
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc put_partition {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# place_macro cannot put the pins of a copy mirrored east to west on the tracks (MPL-0005), so such a copy is placed
# through the database, at the first x from the one asked for that lands its vertical pins on the top's tracks.
proc put_mirrored_partition {inst x y orient} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"} {
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          break
        }
      }
      if {[info exists pin_x]} break
    }
    if {[info exists pin_x]} break
  }
  set tracks [[$block findTrackGrid $layer] getGridX]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set mirrored_pin [expr {[$master getWidth] - $pin_x}]
  set wanted [ord::microns_to_dbu $x]
  set origin [expr {$offset - $mirrored_pin + int(ceil(double($wanted + $mirrored_pin - $offset) / $pitch)) * $pitch}]
  $inst setOrient $orient
  $inst setLocation $origin [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

lassign [size_of [partition u_slice0]] slice_width slice_height
lassign [size_of [partition u_chunk]] chunk_width chunk_height
set channel $::env(TOP_CHANNEL)
set west [expr {$core_left + $::env(TOP_WEST_BAND)}]
set south [expr {$core_bottom + $::env(TOP_EDGE)}]
set north [expr {$core_top - $::env(TOP_EDGE) - $slice_height}]
set spine_middle [expr {($core_bottom + $core_top) / 2}]

# With TOP_SIDE_CHANNEL set, the chunk partition stands at the spine's east end under slices 1 and 3, with the issue
# queue's band east of it, and those slices are mirrored east to west as well, so that the pins of all four slices meet
# in the middle of the die, beside open spine.
if {[info exists ::env(TOP_SIDE_CHANNEL)]} {
  set core_right [ord::dbu_to_microns [$core xMax]]
  put_partition [partition u_slice0] $west $north R0
  put_mirrored_partition [partition u_slice1] [expr {$west + $slice_width + $channel}] $north MY
  put_partition [partition u_slice2] $west $south MX
  put_mirrored_partition [partition u_slice3] [expr {$west + $slice_width + $channel}] $south R180
  put_partition [partition u_chunk] [expr {$core_right - $::env(TOP_EAST_BAND) - $chunk_width}] [expr {$spine_middle - $chunk_height / 2}] R0
} else {
  put_partition [partition u_slice0] $west $north R0
  put_partition [partition u_slice1] [expr {$west + $slice_width + $channel}] $north R0
  put_partition [partition u_slice2] $west $south MX
  put_partition [partition u_slice3] [expr {$west + $slice_width + $channel}] $south MX
  put_partition [partition u_chunk] [expr {$west + 2 * ($slice_width + $channel)}] [expr {$spine_middle - $chunk_height / 2}] R0
}

# EAST BAND
# The issue output queue reads the TX store on the chunk partition's west side but drives the east pins within a third of the period. Its registers are held to the band between the chunk partition and the east edge, and its logic follows them.
set chunk_box [[partition u_chunk] getBBox]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set region [odb::dbRegion_create $block east_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$chunk_box xMax] + $halo}] [$chunk_box yMin] [$core xMax] [$chunk_box yMax]
set group [odb::dbGroup_create $region east_band]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $::env(TOP_EAST_BAND_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "East band: $members cells"
