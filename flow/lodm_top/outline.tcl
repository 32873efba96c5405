lassign $argv area_file netlist_file outline_file
set lef_files [lrange $argv 3 end]

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# BLOCK SIZES
# Every macro and partition is counted at the size that its LEF gives.
set size_of [dict create]
foreach lef $lef_files {
  foreach {match name width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text $lef]] {
    dict set size_of $name [list $width $height]
  }
}

set count_of [dict create]
foreach {match master} [regexp -all -line -inline {^\s*(\S+)\s+\\?\S+\s+\($} [read_text $netlist_file]] {
  if {[dict exists $size_of $master]} {
    dict incr count_of $master
  }
}

# TOP AREA
# The top's own cells (plain flops counted as scan flops) and its register files, at 52% of what the top
# owns: the core less the partitions and the channels between them.
set cell_area [string trim [read_text $area_file]]
if {[info exists ::env(TOP_OUTLINE_AREA)]} {
  set cell_area $::env(TOP_OUTLINE_AREA)
}
set macro_area 0.0
dict for {master count} $count_of {
  lassign [dict get $size_of $master] width height
  if {$master ne "lodm_slice"} {
    set macro_area [expr {$macro_area + $count * $width * $height}]
  }
  puts [format "outline: %2d x %-20s %7.3f x %7.3f um" $count $master $width $height]
}
set utilization 0.52
if {[info exists ::env(TOP_START_UTILIZATION)]} {
  set utilization $::env(TOP_START_UTILIZATION)
}
set top_area [expr {($cell_area + $macro_area) / $utilization}]

# PARTITION COLUMN
set slices [dict get $count_of lodm_slice]
lassign [dict get $size_of lodm_slice] slice_width slice_height
set channel 12.0
set column_height [expr {$slices * $slice_height + ($slices - 1) * $channel}]
set column_area [expr {$slices * $slice_width * $slice_height + ($slices - 1) * $channel * $slice_width}]

# CORE AND DIE
# Width to height 1 to 1.1, on the kit's grid with an even number of rows. The core keeps four rows clear
# on every side for the port pins.
set row_height 0.270
set site_width 0.054
set core_margin [expr {4 * $row_height}]
set core_area [expr {$top_area + $column_area}]
set core_width [expr {sqrt($core_area / 1.1)}]
set core_height [expr {1.1 * $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
# A variant whose column is taller than that core sets the core height from the column and a margin of 1 um
# at each end, on whole row pairs, and gives the rest of the area to the width.
set core_shape "1:1.1"
if {[info exists ::env(TOP_CORE_SHAPE)] && $::env(TOP_CORE_SHAPE) eq "column" && $core_height < $column_height + 2.0} {
  set core_height [expr {ceil(($column_height + 2.0) / (2 * $row_height) - 1e-9) * 2 * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set core_shape [format "1:%.3f from the column" [expr {$core_height / $core_width}]]
}
if {$core_height < $column_height + 2.0} {
  error "outline: the partition column of $column_height um does not fit a core of $core_height um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set own_area [expr {$core_width * $core_height - $column_area}]

puts [format "outline: top cells %.1f um2 with scan flops, register files %.1f um2" $cell_area $macro_area]
puts [format "outline: (%.1f + %.1f) / %.2f = %.1f um2 for the top's own use" \
  $cell_area $macro_area $utilization $top_area]
puts [format "outline: partitions %d x %.3f x %.3f um with %d channels of %.1f um: %.1f um2, column %.2f um high" \
  $slices $slice_width $slice_height [expr {$slices - 1}] $channel $column_area $column_height]
puts [format "outline: core of %.1f um2 at %s: %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" \
  $core_area $core_shape $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "outline: top utilization %.1f%% of %.1f um2" \
  [expr {100 * ($cell_area + $macro_area) / $own_area}] $own_area]

set text ""
append text [format "export DIE_AREA = 0 0 %.3f %.3f\n" $die_width $die_height]
append text [format "export CORE_AREA = %.3f %.3f %.3f %.3f\n" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
append text [format "export TOP_UTILIZATION = %.0f\n" [expr {100 * $utilization}]]
append text [format "export TOP_PARTITION_CHANNEL = %.1f\n" $channel]
# A variant's floorplan settings, so that the floorplan's key follows them.
foreach name {TOP_PLACE_DENSITY TOP_LOGIC_START_MAX TOP_PIN_HALO TOP_ODD_BANKS TOP_NORTH_PINS TOP_CORRIDOR_TRACKS} {
  if {[info exists ::env($name)]} {
    append text "export $name = $::env($name)\n"
  }
}
if {[info exists ::env(TOP_CORRIDOR_TRACKS)]} {
  append text "export TOP_CORRIDOR_FILE = [file join [file dirname [file normalize $outline_file]] corridor.txt]\n"
}

# Rewrite only on a change, so make sees the floorplan's inputs by content.
set old ""
if {[file exists $outline_file]} {
  set old [read_text $outline_file]
}
if {$old ne $text} {
  set channel [open $outline_file w]
  puts -nonewline $channel $text
  close $channel
}
