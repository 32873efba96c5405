# expect: the channel between u_slice2 and u_slice3 is [0-9.]* um, more than 12.0 um
set block [ord::get_db_block]
set inst [$block findInst u_slice3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 3 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
