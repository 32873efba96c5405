# check: views_lodm_top
# expect: at the corridor's edge without the layer's design-rule width
# needs: corridor
# The top's abstract with the obstructions beside the corridor written as plain obstructions, which the
# chip's router would hold at the wide-metal spacing from the corridor's outer tracks.
grep -q "DESIGNRULEWIDTH" "$1/lodm_top.lef" || exit 1
sed 's/^\(    LAYER M[67]\) DESIGNRULEWIDTH [0-9.]* ;/\1 ;/' "$1/lodm_top.lef" > "$1/spoiled.lef"
mv "$1/spoiled.lef" "$1/lodm_top.lef"
