# expect: the corridor holds 0 M6 and 16 M7 track obstructions, 16 of each wanted
# The compact floorplan with the corridor's M6 track obstructions removed, as a floorplan that forgot them.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
