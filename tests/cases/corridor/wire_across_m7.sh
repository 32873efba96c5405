# expect: M7 15 of 16 free
# The ECO's layout with one more M7 wire of a held net, run north to south over the keep-out on the middle
# track of the corridor's M7 tracks, as a router that ignored the corridor would leave it.
awk '
  /^NETS / { nets = 1 }
  nets && !done && /^ *- / { name = 1 }
  nets && !done && name && /\+ ROUTED/ {
    sub(/\+ ROUTED/, "+ ROUTED M7 ( 152848 85500 ) ( * 110300 )\n      NEW")
    done = 1
  }
  { print }
' "$ECO_DEF" > "$1"
grep -q "ROUTED M7 ( 152848 85500 )" "$1"
