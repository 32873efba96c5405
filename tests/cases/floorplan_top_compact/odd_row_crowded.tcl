# expect: with its halo overlaps macro u_bank3_hi.u_macro with its halo
# The compact floorplan with slice 0's odd bank moved 0.5 um east in its row north of the keep-out, onto the
# pin halo of slice 1's bank beside it: a row pitch rounded towards the neighbour (design review, D2).
set block [ord::get_db_block]
foreach name {u_bank1_hi.u_macro u_bank1_lo.u_macro} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round(0.5 * [$block getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus FIRM
}
