# check: model_lodm_slice_shift_fast
# expect: faults over
# The partition's fast timing model of the shift mode holds the slow corner's delays, as when both corners
# are loaded in one session.
sed 's/lodm_slice_shift_slow/lodm_slice_shift_fast/' "$1/lodm_slice_shift_slow.lib" > "$1/spoiled.lib"
mv "$1/spoiled.lib" "$1/lodm_slice_shift_fast.lib"
