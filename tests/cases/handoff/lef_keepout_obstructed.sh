# check: views_lodm_top
# expect: obstruction on M3 over the keep-out
# The top's abstract obstructs M3 over the whole die again, the monitor keep-out included, as the abstract of
# release 1.0 did on M1 to M5. The die's size comes from the abstract.
size=$(awk '$1 == "SIZE" { print $2, $4 ; exit }' "$1/lodm_top.lef")
[ -n "$size" ] || exit 1
set -- "$1" $size
awk -v rect="     RECT  0 0 $2 $3 ;" '{ print } /^  OBS/ { obstructions = 1 } obstructions && /^    LAYER M3 ;/ { print rect }' \
  "$1/lodm_top.lef" > "$1/spoiled.lef"
cmp -s "$1/lodm_top.lef" "$1/spoiled.lef" && exit 1
mv "$1/spoiled.lef" "$1/lodm_top.lef"
