# check: views_lodm_top
# expect: on M7 in the keep-out are neither obstructed
# The top's abstract leaves M7 open over the keep-out, although the block's own wires cross it there.
awk '/^  OBS/ { obstructions = 1 }
  obstructions && /^    LAYER/ { layer = $2 }
  obstructions && layer == "M7" && $1 == "RECT" && $2 >= 145.569 && $4 <= 170.569 && $3 >= 85.429 && $5 <= 110.429 { next }
  { print }' "$1/lodm_top.lef" > "$1/spoiled.lef"
cmp -s "$1/lodm_top.lef" "$1/spoiled.lef" && exit 1
mv "$1/spoiled.lef" "$1/lodm_top.lef"
