# check: views_lodm_top
# expect: on M7 in the keep-out are neither obstructed
# The top's abstract leaves M7 open over the keep-out, although the block's own wires cross it there. The
# keep-out is found from the abstract's size: 25 x 25 um centred at 80% of the width and 45% of the height.
awk 'NR == FNR { if ($1 == "SIZE" && !size) { x0 = 0.80 * $2 - 12.5 ; x1 = x0 + 25 ; y0 = 0.45 * $4 - 12.5 ; y1 = y0 + 25 ; size = 1 } ; next }
  /^  OBS/ { obstructions = 1 }
  obstructions && /^    LAYER/ { layer = $2 }
  obstructions && layer == "M7" && $1 == "RECT" && $2 >= x0 - 0.001 && $4 <= x1 + 0.001 && $3 >= y0 - 0.001 && $5 <= y1 + 0.001 { next }
  { print }' "$1/lodm_top.lef" "$1/lodm_top.lef" > "$1/spoiled.lef"
cmp -s "$1/lodm_top.lef" "$1/spoiled.lef" && exit 1
mv "$1/spoiled.lef" "$1/lodm_top.lef"
