lassign $argv area_file outline_file

set channel [open $area_file r]
set cell_area [string trim [read $channel]]
close $channel

# A speed grade keeps the base grade's outline, from the base grade's synthesized area.
if {[info exists ::env(SLICE_OUTLINE_AREA)]} {
  set cell_area $::env(SLICE_OUTLINE_AREA)
}

# KIT GRID
set row_height 0.270
set site_width 0.054

# TOP WEST COLUMN
# Four slices of equal height stand in the top's west column with 12 um channels between them.
# The column spans the top's die height less a port-buffer margin at each end.
set top_die_height 209.0
set top_edge_margin 4.5
set slices 4
set channel_width 12.0
set column_height [expr {$top_die_height - 2 * $top_edge_margin}]
set slice_height [expr {($column_height - ($slices - 1) * $channel_width) / $slices}]

# PARTITION CORE
# The core keeps four rows clear at the top and bottom edges and the same on the sides for the pins.
# It holds an even number of rows, so both rails of the grid end at its edges.
set utilization 0.58
# A variant sets its own starting utilization and the placement density above it.
if {[info exists ::env(SLICE_START_UTILIZATION)]} {
  set utilization $::env(SLICE_START_UTILIZATION)
}
set core_margin [expr {4 * $row_height}]
set core_height [expr {floor(($slice_height - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$cell_area / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]

puts [format "outline: cells %.1f um2 with scan flops at %.0f%% on a core of %.3f um height" \
  $cell_area [expr {100 * $utilization}] $core_height]
puts [format "outline: slice height (%.1f - 2 x %.1f - %d x %.1f) / %d = %.2f um, %.3f um on whole row pairs" \
  $top_die_height $top_edge_margin [expr {$slices - 1}] $channel_width $slices $slice_height $die_height]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set text ""
append text [format "export DIE_AREA = 0 0 %.3f %.3f\n" $die_width $die_height]
append text [format "export CORE_AREA = %.3f %.3f %.3f %.3f\n" $core_margin $core_margin $core_x1 $core_y1]
append text [format "export SLICE_UTILIZATION = %.0f\n" [expr {100 * $utilization}]]
if {[info exists ::env(SLICE_PLACE_DENSITY)]} {
  append text [format "export SLICE_PLACE_DENSITY = %.2f\n" $::env(SLICE_PLACE_DENSITY)]
}

# Rewrite only on a change, so make sees the floorplan's inputs by content.
set old ""
if {[file exists $outline_file]} {
  set channel [open $outline_file r]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  set channel [open $outline_file w]
  puts -nonewline $channel $text
  close $channel
}
