# MONITOR CORRIDOR, DESIGNED IN
# Sourced by the macro placement after the keep-out when the plan names a corridor (TOP_CORRIDOR_TRACKS):
# that many M6 tracks inside the keep-out's rows from its west side to the block's east edge, and that many
# M7 tracks across the keep-out's full height. Each layer's tracks are the routing tracks nearest the middle
# of the gap between two supply-strap pairs of the standard-cell grid (the straps' geometry is the plan's,
# which the grid reads too), taking the gap nearest the keep-out's centre. Each track gets a routing
# obstruction of the layer's width over the corridor's length, one a track, so that no wire of the block
# takes it, and the corridor is written in the corridor file format that the corridor check reads.

proc ::corridor_tracks {block layer_name low high count} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "corridor: no track grid on $layer_name"
  }
  set core [$block getCoreArea]
  lassign [dict get $::plan::straps $layer_name] width spacing pitch offset
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set core_start [from_dbu [$core yMin]]
  } else {
    set tracks [$grid getGridX]
    set core_start [from_dbu [$core xMin]]
  }
  # Strap pairs start at core_start + offset + k x pitch and are 2 x width + spacing wide; the gap after
  # pair k ends where pair k+1 starts.
  set centre [expr {($low + $high) / 2.0}]
  set pair [expr {2 * $width + $spacing}]
  set k [expr {round(($centre - $core_start - $offset - ($pair + $pitch) / 2.0) / $pitch)}]
  set gap_low [expr {$core_start + $offset + $k * $pitch + $pair}]
  set gap_high [expr {$core_start + $offset + ($k + 1) * $pitch}]
  set gap_centre [expr {($gap_low + $gap_high) / 2.0}]
  # The count of tracks nearest the gap's centre, in ascending order.
  set near [lsort -real -command [list apply {{c a b} {
    set da [expr {abs($a - $c)}]
    set db [expr {abs($b - $c)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} [to_dbu $gap_centre]] $tracks]
  set chosen [lsort -integer [lrange $near 0 [expr {$count - 1}]]]
  set first [from_dbu [lindex $chosen 0]]
  set last [from_dbu [lindex $chosen end]]
  set half [expr {[from_dbu [$layer getWidth]] / 2}]
  set space [from_dbu [$layer getSpacing]]
  if {$first - $half - $space < $gap_low || $last + $half + $space > $gap_high} {
    error [format "corridor: %s tracks %.3f to %.3f do not lie between the straps at %.3f and %.3f um" \
      $layer_name $first $last $gap_low $gap_high]
  }
  if {$first - $half < $low || $last + $half > $high} {
    error [format "corridor: %s tracks %.3f to %.3f leave the keep-out's span %.3f to %.3f um" \
      $layer_name $first $last $low $high]
  }
  puts [format "corridor: %d %s tracks %.3f to %.3f um between the straps at %.3f and %.3f um" \
    $count $layer_name $first $last $gap_low $gap_high]
  return [list $first $last $chosen]
}

proc ::corridor_design {block count file} {
  lassign [keepout_box $block] kx0 ky0 kx1 ky1
  set die [$block getDieArea]
  lassign [corridor_tracks $block M6 $ky0 $ky1 $count] m6_first m6_last m6_tracks
  lassign [corridor_tracks $block M7 $kx0 $kx1 $count] m7_first m7_last m7_tracks
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set half6 [expr {[$m6 getWidth] / 2}]
  set half7 [expr {[$m7 getWidth] / 2}]
  foreach y $m6_tracks {
    odb::dbObstruction_create $block $m6 [to_dbu $kx0] [expr {$y - $half6}] [$die xMax] [expr {$y + $half6}]
  }
  foreach x $m7_tracks {
    odb::dbObstruction_create $block $m7 [expr {$x - $half7}] [to_dbu $ky0] [expr {$x + $half7}] [to_dbu $ky1]
  }
  set channel [open $file w]
  puts $channel "# MONITOR CORRIDOR (written by the floorplan, flow/lodm_top/corridor_plan.tcl)"
  puts $channel "# M6 tracks from the keep-out's west side to the block's east edge, M7 tracks over the keep-out's"
  puts $channel "# full height, each held by a routing obstruction from the floorplan on."
  puts $channel [format "keepout %.3f %.3f %.3f %.3f" $kx0 $ky0 $kx1 $ky1]
  puts $channel [format "m6_tracks %.3f %.3f" $m6_first $m6_last]
  puts $channel [format "m7_tracks %.3f %.3f" $m7_first $m7_last]
  puts $channel "tracks_min $count"
  close $channel
  puts "corridor: [expr {2 * $count}] track obstructions, corridor file $file"
}
