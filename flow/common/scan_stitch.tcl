source [file join [file dirname [info script]] scan_common.tcl]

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

set chains_of [dict create]
set chain 0
foreach clock $::env(SCAN_CHAINS) {
  dict lappend chains_of $clock $chain
  incr chain
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of $clock]} {
    error "scan: flops on $clock but no chain for that clock"
  }
}

# ORDER BY CLOCK BRANCH AND LOCATION
# Flops behind one clock gate share their clock path down to the gate, so a link between two of them leaves
# only the last levels of the tree uncommon to its hold check. Each clock's flops are taken group by group,
# a group being the flops on one clock net before the tree, the groups from west to east by their mean x.
# Each group is walked in vertical stripes, up the first and down the next, and a clock with several chains
# is split at equal counts along that order.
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

proc ::branch_order {flops dbu} {
  set groups [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set xs [lmap member $members {lindex $member 1}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $name]
  }
  set order {}
  foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $item 1]] $dbu]
  }
  return $order
}

set chain_order [dict create]
dict for {clock flops} $by_clock {
  set numbers [dict get $chains_of $clock]
  set parts [llength $numbers]
  set order [branch_order $flops $dbu]
  set count [llength $order]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    dict set chain_order [lindex $numbers $part] [lrange $order $first $last]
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
set chain_count [llength $::env(SCAN_CHAINS)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chain_order $chain]
  set clock [lindex $::env(SCAN_CHAINS) $chain]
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
