# expect: macro u_bank2_lo.u_macro stands in R0, the target is MY
set inst [[ord::get_db_block] findInst u_bank2_lo.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
