# expect: the keep-out overlaps macro u_bank5_lo.u_macro
set block [ord::get_db_block]
set inst [$block findInst u_bank5_lo.u_macro]
set die [$block getDieArea]
set x [expr {round(0.80 * [$die dx])}]
set y [expr {round(0.45 * [$die dy])}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
$inst setPlacementStatus FIRM
