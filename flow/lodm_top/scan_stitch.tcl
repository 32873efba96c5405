source [file join [file dirname [info script]] .. common scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root $inst]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}

# Chains are given as number:clock; the numbers are the scan ports that the chain takes.
set chains_of [dict create]
set clock_of [dict create]
foreach item $::env(TOP_SCAN_CHAINS) {
  lassign [split $item :] chain clock
  dict lappend chains_of $clock $chain
  dict set clock_of $chain $clock
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of $clock]} {
    error "scan: flops on $clock but no chain for that clock"
  }
}

# ORDER BY LOCATION
# A clock with several chains is split at equal counts from west to east. Each part is walked in vertical
# stripes, up the first and down the next, with an even count so that the chain ends on the south side near
# its scan pins.
proc ::serpentine {flops dbu} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set stripes [expr {max(2, 2 * round($width / (8.0 * $dbu) / 2))}]
  set stripe_width [expr {$width / double($stripes) + 1}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {int(($x - [lindex $xs 0]) / $stripe_width)}]
    set key [expr {$stripe % 2 == 0 ? $y : -$y}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

set chain_order [dict create]
dict for {clock flops} $by_clock {
  set numbers [dict get $chains_of $clock]
  set parts [llength $numbers]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    dict set chain_order [lindex $numbers $part] [serpentine [lrange $flops $first $last] $dbu]
  }
}

# STITCH
# SDFH has only QN, so each stage inverts the shifted bit. The shift simulation counts one inversion for
# each flop of the chain file.
proc ::drop_unloaded_drivers {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded_drivers $block $input
    }
  }
  odb::dbNet_destroy $net
}

set channel [open $::env(SCAN_CHAIN_FILE) w]
foreach chain [lsort -integer [dict keys $clock_of]] {
  set order [dict get $chain_order $chain]
  set clock [dict get $clock_of $chain]
  set previous [find_or_make_port_net $block "scan_in\[$chain\]"]

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    drop_unloaded_drivers $block $tied
  }
  $out_port connect $previous

  puts "scan: chain $chain on $clock, [llength $order] flops"
  puts $channel "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $channel "  [plain_name [$inst getName]]"
  }
}
close $channel
