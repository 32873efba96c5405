# expect: standard cells take [0-9.]*% of the area left to logic, more than the plan's 64%
# The compact floorplan with a soft blockage of 1,000 um2 more in the strip east of the keep-out, as a plan
# that trimmed too little: the cells' start over what is left rises above the plan's bound.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
[odb::dbBlockage_create $block [expr {[$core xMax] - 10 * $dbu}] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + 100 * $dbu}]] setSoft
