# check: views_lodm_top
# expect: obstruction on M3 over the keep-out
# The top's abstract obstructs M3 over the whole die again, the monitor keep-out included, as the abstract of
# release 1.0 did on M1 to M5.
awk '{ print } /^  OBS/ { obstructions = 1 } obstructions && /^    LAYER M3 ;/ { print "     RECT  0 0 197.586 217.62 ;" }' \
  "$1/lodm_top.lef" > "$1/spoiled.lef"
cmp -s "$1/lodm_top.lef" "$1/spoiled.lef" && exit 1
mv "$1/spoiled.lef" "$1/lodm_top.lef"
