# check: views_lodm_top
# expect: obstruction on M6 over the corridor
# needs: corridor
# The top's abstract obstructs M6 across the monitor's corridor again, over its tracks from the keep-out's
# west side to the east edge, as the released top's abstract does. The corridor comes from its own file.
west=$(awk '$1 == "keepout" { print $2 }' "$CORRIDOR")
tracks=$(awk '$1 == "m6_tracks" { print $2, $3 }' "$CORRIDOR")
east=$(awk '$1 == "SIZE" { print $2 ; exit }' "$1/lodm_top.lef")
[ -n "$west" ] && [ -n "$tracks" ] && [ -n "$east" ] || exit 1
set -- "$1" $tracks
awk -v rect="     RECT  $west $2 $east $3 ;" \
  '{ print } /^  OBS/ { obstructions = 1 } obstructions && /^    LAYER M6 ;/ { print rect }' \
  "$1/lodm_top.lef" > "$1/spoiled.lef"
cmp -s "$1/lodm_top.lef" "$1/spoiled.lef" && exit 1
mv "$1/spoiled.lef" "$1/lodm_top.lef"
