# expect: pin in_valid is on the east side
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box dy]
set width [$box dx]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
