source [file join [file dirname [info script]] .. flow common scan_common.tcl]

# TARGETS BY LEVEL
# Utilization is the start value with a window for the buffers that placement adds.
# Pin sides are the first matching pattern of each port.
set targets [dict create \
  lodm_slice [dict create \
    utilization 58 \
    utilization_below 3 \
    utilization_above 8 \
    top_layer M6 \
    supply_pin_layer M6 \
    pin_sides {in_* west clk_sl west bw_* east rd_* east jc_* east sts_* east cfg_* east clk_core east scan_* south rst_* south} \
    chain_clocks {clk_sl clk_sl clk_core} \
    keepouts {} \
    macro_orientations {}]]
# The compact derivative starts at 68% (specification, Compact derivative), all else as the base.
dict set targets lodm_slice_compact [dict replace [dict get $targets lodm_slice] utilization 68]

set level $::env(LEVEL)
set target [dict get $targets $level]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "check: FAIL $text"
}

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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set settings [dict merge [read_settings $::env(FLOW_CONFIG)] [read_settings $::env(OUTLINE)]]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set start [dict get $target utilization]
puts [format "check: utilization %.1f%% of a %.1f um2 core, start value %s%%" $utilization $core_area $start]
if {![dict exists $settings SLICE_UTILIZATION] || [dict get $settings SLICE_UTILIZATION] != $start} {
  fault "the flow sizes the core for a utilization other than $start%"
}
if {$utilization < $start - [dict get $target utilization_below] ||
    $utilization > $start + [dict get $target utilization_above]} {
  fault [format "utilization %.1f%% is outside %s%% -%s/+%s" $utilization $start \
    [dict get $target utilization_below] [dict get $target utilization_above]]
}

# LAYERS
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fault "the flow routes up to [dict get $settings MAX_ROUTING_LAYER], the target is $top_layer"
}
if {[dict get $settings SUPPLY_PIN_LAYER] ne [dict get $target supply_pin_layer]} {
  fault "the flow puts supply pins on [dict get $settings SUPPLY_PIN_LAYER]"
}

# PINS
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
  foreach {pattern side} [dict get $target pin_sides] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fault "pin $name has no side in the targets"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fault "pin $name is not placed"
    continue
  }
  set side [side_of [[lindex $bpins 0] getBBox] $die]
  if {$side ne $expected} {
    fault "pin $name is on the $side side, the target is $expected"
  }
}
if {[dict keys $supply_layers] ne [list [dict get $target supply_pin_layer]]} {
  fault "supply pins are on [dict keys $supply_layers], the target is [dict get $target supply_pin_layer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# KEEP-OUTS
# Each is a box in shares of the die: no cell may overlap it.
foreach keepout [dict get $target keepouts] {
  lassign $keepout x0 y0 x1 y1
  set kx0 [expr {[$die xMin] + $x0 * [$die dx]}]
  set ky0 [expr {[$die yMin] + $y0 * [$die dy]}]
  set kx1 [expr {[$die xMin] + $x1 * [$die dx]}]
  set ky1 [expr {[$die yMin] + $y1 * [$die dy]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      fault "[$inst getName] lies in the keep-out $keepout"
    }
  }
}

# MACRO ORIENTATION
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set allowed ""
  foreach {pattern orientations} [dict get $target macro_orientations] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set allowed $orientations
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    fault "macro [$inst getName] stands in [$inst getOrient], allowed: $allowed"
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

set chain_clocks [dict get $target chain_clocks]
if {[dict size $file_chains] != [llength $chain_clocks]} {
  fault "[dict size $file_chains] chains, the target is [llength $chain_clocks]"
}

set on_chain [dict create]
set length_by_clock [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  if {![dict exists $file_chains $chain]} {
    fault "chain $chain is missing from the chain file"
    continue
  }
  set expected_clock [lindex $chain_clocks $chain]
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
  puts "check: $level FAILED with [llength $faults] faults"
  exit 1
}
puts "check: $level passed"
