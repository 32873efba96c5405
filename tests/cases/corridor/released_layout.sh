# expect: FAIL M6 [0-9] of 16 free, M7 [0-9] of 16 free
# The released top of the base grade, before the ECO: block wires and vias cross the corridor on both layers.
cp "$RELEASED_DEF" "$1"
