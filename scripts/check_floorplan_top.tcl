source [file join [file dirname [info script]] .. flow common scan_common.tcl]
source [file join [file dirname [info script]] .. flow lodm_top floorplan_plan.tcl]

# TARGETS
# The top's utilization counts its own cells and register files over the core less the partitions and the
# channels between them, with a window for the buffers that placement adds. Pin sides are the first matching
# pattern of each port.
set utilization_target 52
# The compact derivative starts at 60% of the top's own area (specification, Compact derivative).
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "lodm_top_compact"} {
  set utilization_target 60
}
set utilization_below 3
set utilization_above 8
set top_layer M7
set supply_pin_layer M9
set pin_sides {sl* west clk_sl* west rst_sl* west fp* east scan_* south apb_* north clk_* north rst_* north}
set orientations {u_bank[0246]_* MY u_bank[1357]_* R0 u_engine* R0 u_slice* R0}

proc read_settings {file} {
  set settings [dict create]
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

read_db $::env(ODB)
if {[info exists ::env(CHECK_MUTATE)]} {
  source $::env(CHECK_MUTATE)
}

# FLOORPLAN
# The keep-out, partitions, channels and register files with their halos, as the floorplan step checks them.
source [file join [file dirname [info script]] .. flow lodm_top floorplan_check.tcl]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "check: FAIL $text"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set settings [dict merge [read_settings $::env(FLOW_CONFIG)] [read_settings $::env(OUTLINE)]]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set own_area $core_area
set cell_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "lodm_slice"} {
    set own_area [expr {$own_area - $area}]
    lappend partitions [list [lindex [box_of $inst] 1] $inst]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partitions [lsort -real -decreasing -index 0 $partitions]
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lassign [box_of [lindex $partitions [expr {$i - 1}] 1]] ax0 ay0 ax1 ay1
  lassign [box_of [lindex $partitions $i 1]] bx0 by0 bx1 by1
  set own_area [expr {$own_area - ($ay0 - $by1) * ($ax1 - $ax0)}]
}
set utilization [expr {100.0 * $cell_area / $own_area}]
puts [format "check: utilization %.1f%% of the top's own %.1f um2, start value %s%%" $utilization $own_area $utilization_target]
if {![dict exists $settings TOP_UTILIZATION] || [dict get $settings TOP_UTILIZATION] != $utilization_target} {
  fault "the flow sizes the core for a utilization other than $utilization_target%"
}
if {$utilization < $utilization_target - $utilization_below || $utilization > $utilization_target + $utilization_above} {
  fault [format "utilization %.1f%% is outside %s%% -%s/+%s" $utilization $utilization_target $utilization_below $utilization_above]
}

# LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fault "the flow routes up to [dict get $settings MAX_ROUTING_LAYER], the target is $top_layer"
}

# PINS
# Every port on its side, and each slice's own ports beside its partition.
set die [$block getDieArea]
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fault "pin $name is on [$layer getName], above $top_layer"
      }
    }
  }
  if {$supply} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fault "pin $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set side [side_of $box $die]
  if {$side ne $expected} {
    fault "pin $name is on the $side side, the target is $expected"
  }
  if {[regexp {^(?:sl|clk_sl|rst_sl)(\d)} $name -> slice]} {
    lassign [box_of [$block findInst u_slice$slice]] x0 y0 x1 y1
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $y0 || $y > $y1} {
      fault [format "pin %s at y %.2f is not beside u_slice%s" $name $y $slice]
    }
  }
}
if {[dict keys $supply_layers] ne [list $supply_pin_layer]} {
  fault "supply pins are on [dict keys $supply_layers], the target is $supply_pin_layer"
}

# KEEP-OUT
set keepout [keepout_box $block]
lassign $keepout kx0 ky0 kx1 ky1
foreach inst [$block getInsts] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
    fault "[$inst getName] lies in the keep-out"
  }
}
# MACRO ORIENTATION
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set allowed ""
  foreach {pattern orientation} $orientations {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set allowed $orientation
      break
    }
  }
  if {[$inst getOrient] ne $allowed} {
    fault "macro [$inst getName] stands in [$inst getOrient], the target is $allowed"
  }
}

# SCAN CHAINS
# Each chain is traced through the database from its scan input, through buffers and the inverters that
# placement adds, to its scan output, and
# compared with the chain file that the shift simulation reads.
set exclusions [read_scan_exclusions $::env(SYNC_FILE)]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    } elseif {$pin eq "SI"} {
      lappend loads [list inst $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [plain_name [$bterm getName]]]
    }
  }
  return $loads
}

set file_chains [dict create]
set channel [open $::env(CHAIN_FILE) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock in out length]} {
    set current $number
    dict set file_chains $current [dict create clock $clock in $in out $out length $length flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set file_chains $current flops [concat [dict get $file_chains $current flops] [list $name]]
  }
}
close $channel

set chain_clocks [dict create 12 clk_core 13 clk_core 14 clk_core 15 clk_core 16 clk_apb]
if {[dict size $file_chains] != [dict size $chain_clocks]} {
  fault "[dict size $file_chains] chains, the target is [dict size $chain_clocks]"
}

set on_chain [dict create]
set length_by_clock [dict create]
foreach chain [dict keys $chain_clocks] {
  if {![dict exists $file_chains $chain]} {
    fault "chain $chain is missing from the chain file"
    continue
  }
  set expected_clock [dict get $chain_clocks $chain]
  set listed [dict get $file_chains $chain flops]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set traced {}
  set net [$bterm getNet]
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain forks or stops after [llength $traced] flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set name [plain_name [$item getName]]
    if {[dict exists $on_chain $name]} {
      fault "chain $chain meets $name a second time"
      break
    }
    dict set on_chain $name $chain
    lappend traced $name
    set clock [clock_root $item]
    if {$clock ne $expected_clock} {
      fault "chain $chain ($expected_clock) holds $name on clock $clock"
    }
    if {[in_synchronizer $item $exclusions]} {
      fault "chain $chain holds the synchronizer flop $name"
    }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain stops at $name"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  if {$traced ne $listed} {
    fault "chain $chain in the database differs from the chain file"
  }
  if {[llength $traced] > 0 && [in_synchronizer [$block findInst [lindex $traced end]] $exclusions]} {
    fault "chain $chain ends on a synchronizer"
  }
  dict lappend length_by_clock $expected_clock [llength $traced]
  puts "check: chain $chain on $expected_clock, [llength $traced] flops, ends at $end"
}

dict for {clock lengths} $length_by_clock {
  set sorted [lsort -integer $lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    fault "chains on $clock are not balanced: $lengths"
  }
}

set flops 0
set synchronizers 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  incr flops
  set name [plain_name [$inst getName]]
  if {[in_synchronizer $inst $exclusions]} {
    incr synchronizers
    continue
  }
  if {![dict exists $on_chain $name]} {
    fault "flop $name is on no chain"
  }
}
puts "check: $flops flops, $synchronizers in synchronizers, [dict size $on_chain] on chains"

# RESULT
if {[llength $faults] > 0} {
  puts "check: lodm_top FAILED with [llength $faults] faults"
  exit 1
}
puts "check: lodm_top passed"
