# expect: M6 15 of 16 free
# The ECO's layout with an 80 nm piece of VDD strap on M6, 48 nm above the corridor's last M6 track: more
# than the layer's spacing but less than the 72 nm that a wide shape needs.
awk '
  /^SPECIALNETS / { special = 1 }
  special && /^ *- VDD / { supply = 1 }
  special && supply && !done && /\+ ROUTED/ {
    sub(/\+ ROUTED/, "+ ROUTED M6 80 ( 180000 106360 ) ( 181000 106360 )\n      NEW")
    done = 1
  }
  { print }
' "$ECO_DEF" > "$1"
grep -q "ROUTED M6 80 ( 180000 106360 )" "$1"
