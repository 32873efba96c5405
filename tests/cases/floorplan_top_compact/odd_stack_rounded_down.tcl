# expect: macro u_bank1_hi.u_macro with its halo overlaps macro u_bank3_hi.u_macro with its halo
# The compact floorplan with slice 1's odd bank at a stacking pitch rounded down to 128 rows: the north stack's
# upper bank one row lower, so that its halo overlaps the lower bank's by 0.04 um (design review, D2).
set block [ord::get_db_block]
foreach name {u_bank1_hi.u_macro u_bank1_lo.u_macro} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - round(0.270 * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus FIRM
}
