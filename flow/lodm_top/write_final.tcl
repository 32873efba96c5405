# SIGN-OFF DEF
# From the final database, with the keep-out's routing obstructions kept.
read_db $::env(ODB)

# A floorplan that designed the monitor's corridor in holds its tracks with one M6 or M7 obstruction a track
# (CORRIDOR_TRACKS of each). They kept the block's router off the tracks; the tracks are left to the chip, so
# the sign-off DEF shows them open, and the corridor check then finds them free of every block shape.
if {[info exists ::env(CORRIDOR_TRACKS)]} {
  set block [ord::get_db_block]
  set removed [dict create M6 0 M7 0]
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
      dict incr removed [$layer getName]
      odb::dbObstruction_destroy $obstruction
    }
  }
  dict for {layer count} $removed {
    if {$count != $::env(CORRIDOR_TRACKS)} {
      error "final: $count $layer corridor obstructions found, $::env(CORRIDOR_TRACKS) expected"
    }
  }
  puts "final: the corridor's [dict get $removed M6] M6 and [dict get $removed M7] M7 track obstructions left out"
}
write_def $::env(DEF)
