# expect: the area left to logic is -*0.0 um2
# A soft placement blockage over the whole core, as a floorplan whose strips and halos took all of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
[odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]] setSoft
