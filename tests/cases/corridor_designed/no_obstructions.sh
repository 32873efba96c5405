# expect: FAIL M6 [0-9]* of 16 free, M7 [0-9]* of 16 free
# The compact top built from the same partition and floorplan without the corridor's track obstructions
# (make corridor-free-top): the router is free to take the corridor's tracks on both layers.
cp "$FREE_DEF" "$1"
