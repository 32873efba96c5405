# LOOPS OF REGISTER GROUPS
# Registers, the register files' clock pins, the partitions and the ports are put into named groups. The
# worst setup path at SS and the worst hold path at FF between every ordered pair of groups form a graph,
# whose elementary cycles of one to four groups are listed with the sum of their setup slacks. A clock offset
# on a group moves slack between the edges into it and out of it, so it cannot change a cycle's sum.
source [file join [file dirname [info script]] .. common path_load.tcl]

set report_file $::env(REPORT)
set longest_cycle 4

# GROUPS
# Each register goes to the first group whose pattern matches its instance name. A group name with a star
# takes the pattern's first capture in its place, so that a unit of many small registers keeps them apart.
set group_patterns {}
foreach engine {0 1 2 3} {
  set unit "u_engine$engine\\."
  lappend group_patterns \
    e$engine.select    "^$unit\(remaining|released\)\\\[" \
    e$engine.stage     "^${unit}stage_" \
    e$engine.result    "^${unit}result_" \
    e$engine.write     "^${unit}write_context" \
    e$engine.operation "^${unit}operation_" \
    e$engine.request   "^$unit\(expand_|request_|credit\)" \
    e$engine.round     "^$unit\(running|round|gate_|slice_gated|resync_hit|oldest_|lead_|late_|lag_|overrun_detect|live_in|list_held\)" \
    e$engine.lists     "^$unit\(g_entry|g_client|present_bit|client_live|jc_seen\)" \
    e$engine.counters  "^$unit"
}
# The second candidate {valid, position[23:20], bank[19:12], address, client} is split by field: its bank
# leads into the grant of every queue, while its address and client come from the compare of the entries'
# clients, and taken whole the two would look like one loop.
foreach queue {0 1 2 3} {
  set unit "u_scheduler\\.g_queue\\\[$queue\\\]\\.u_queue\\."
  lappend group_patterns \
    q$queue.head_bank "^${unit}head_bank" \
    q$queue.second_bank "^${unit}second\\\[(1\[2-9\])\\\]" \
    q$queue.second_position "^${unit}second\\\[(2\[0-3\])\\\]" \
    q$queue.second    "^${unit}second" \
    q$queue.entries   "^${unit}entry" \
    q$queue.state     "^$unit"
}
lappend group_patterns \
  scheduler.order     {^u_scheduler\.(order_|promote|settle_|lag_|floor_)} \
  scheduler.bank_read {^u_scheduler\.bank_read_} \
  scheduler.picked    {^u_scheduler\.picked_} \
  scheduler.crossbar  {^u_scheduler\.crossbar_} \
  scheduler.other     {^u_scheduler\.} \
  crossbar            {^u_crossbar\.}
foreach port {0 1 2 3} {
  lappend group_patterns \
    outbuf$port.head    "^u_outbuf$port\\.fabric_" \
    outbuf$port.entries "^u_outbuf$port\\.g_entry" \
    outbuf$port.control "^u_outbuf$port\\."
}
lappend group_patterns \
  jc_router {^u_jc_router\.} \
  slotlist.* {^u_slotlist\.([a-z_]+)} \
  regs      {^u_regs\.} \
  apb       {^u_apb\.} \
  resets    {^u_reset_sync_} \
  other     {.}

proc ::group_of {name} {
  foreach {group pattern} $::group_patterns {
    if {[regexp $pattern $name -> part]} {
      return [string map [list * $part] $group]
    }
  }
  error "paths: $name matches no group"
}

# Sources and sinks of each group. A register file has a read group (its read clock, and its read address and
# enable as sinks) and a write group (its write pins as sinks only); a partition is timed through its view.
set sources [dict create]
set members [dict create]
set sink_group [dict create]
set register_groups [dict create]
foreach cell [all_registers] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^fakeregfile} $master]} {
    if {[regexp {^u_bank([0-9])_} $name -> bank]} {
      set read bank$bank.rclk
      set write bank$bank.wclk
    } elseif {[regexp {^u_engine([0-9])\.} $name -> engine]} {
      set read e$engine.rclk
      set write e$engine.wclk
    } else {
      error "paths: register file $name belongs to no bank or engine"
    }
    dict lappend sources $read [get_pins $name/rclk]
    dict lappend members $read $name
    dict lappend members $write $name
    foreach pin [get_pins $name/*] {
      set pin_name [get_full_name $pin]
      if {[regexp {/(raddr_in|ren_in)} $pin_name]} {
        dict set sink_group $pin_name $read
      } elseif {[regexp {/(waddr_in|wdata_in|wmask_in|wen_in)} $pin_name]} {
        dict set sink_group $pin_name $write
      }
    }
    continue
  }
  if {$master eq "lodm_slice"} {
    set group [string map {u_slice slice} $name]
  } else {
    set group [group_of $name]
    dict set register_groups $group 1
  }
  dict lappend sources $group $cell
  dict lappend members $group $name
}
dict set sources inputs [all_inputs -no_clocks]
dict set members inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
dict set members outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port [all_outputs] {
  dict set sink_group [get_full_name $port] outputs
}

proc ::sink_of {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::sink_group $name]} {
    return [dict get $::sink_group $name]
  }
  set instance [regsub {/[^/]+$} $name ""]
  if {[regexp {^u_slice([0-9])$} $instance -> slice]} {
    return slice$slice
  }
  return [group_of $instance]
}

# Port registers and synchronizers take no offset, so their groups are marked.
set port_registers [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
proc ::fixed_reason {group} {
  if {$group in {inputs outputs} || [regexp {^slice} $group]} {
    return port
  }
  set ports 0
  set synchronizers 0
  foreach name [dict get $::members $group] {
    if {[dict exists $::port_registers $name]} {
      incr ports
    }
    if {[regexp {(^|\.)u_(reset_)?sync_} $name]} {
      incr synchronizers
    }
  }
  set reasons {}
  if {$ports > 0} {
    lappend reasons "$ports port registers"
  }
  if {$synchronizers > 0} {
    lappend reasons "$synchronizers synchronizer flops"
  }
  return [join $reasons ", "]
}

# EDGES
# The worst path from each group to every endpoint, binned by the endpoint's group. Scan inputs are kept
# apart: they carry nothing in this mode, but an offset spends their hold too.
set edges [dict create]
set scan_hold [dict create]
foreach {check corner key} {max slow setup min fast hold} {
  dict for {group objects} $sources {
    set paths [find_timing_paths -from $objects -path_delay $check -corner $corner -path_group clk_core \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set end_pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set to [sink_of $end_pin]
      if {[regexp {/SI$} [get_full_name $end_pin]]} {
        if {$key eq "hold"} {
          foreach side [list out,$group in,$to] {
            if {![dict exists $scan_hold $side] || $slack < [dict get $scan_hold $side]} {
              dict set scan_hold $side $slack
            }
          }
        }
        continue
      }
      set edge [list $group $to]
      if {![dict exists $edges $edge $key] || $slack < [lindex [dict get $edges $edge $key] 0]} {
        dict set edges $edge $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end_pin]]
      }
    }
  }
}
if {[dict size $edges] == 0} {
  error "paths: no path between groups"
}

# OWN FEEDBACK OF ONE REGISTER
# In a group that feeds itself, the worst path from a register back to the same register, which no offset
# moves at all.
set own_loop [dict create]
dict for {edge figures} $edges {
  lassign $edge from to
  if {$from ne $to || ![dict exists $figures setup] || ![dict exists $register_groups $from]} {
    continue
  }
  foreach cell [dict get $sources $from] {
    foreach path [find_timing_paths -from $cell -to $cell -path_delay max -corner slow -path_group clk_core] {
      set slack [get_property $path slack]
      if {![dict exists $own_loop $from] || $slack < [lindex [dict get $own_loop $from] 0]} {
        dict set own_loop $from [list $slack [get_full_name $cell]]
      }
    }
  }
}

# SHIFT OF EACH GROUP
# A later clock on a group gives its incoming paths setup and takes it from its outgoing ones, and the
# reverse for hold; the smallest slack on each side bounds the move. The group's own feedback stays.
set shift [dict create]
dict for {edge figures} $edges {
  lassign $edge from to
  if {$from eq $to} {
    continue
  }
  foreach {key side group} [list setup out $from setup in $to hold out $from hold in $to] {
    if {![dict exists $figures $key]} {
      continue
    }
    set slack [lindex [dict get $figures $key] 0]
    if {![dict exists $shift $group $key,$side] || $slack < [dict get $shift $group $key,$side]} {
      dict set shift $group $key,$side $slack
    }
  }
}

# CYCLES
# Elementary cycles up to the longest length, each found once from its first group in name order.
set groups [lsort [dict keys $members]]
set successors [dict create]
dict for {edge figures} $edges {
  lassign $edge from to
  if {[dict exists $figures setup] && $from ne $to} {
    dict lappend successors $from $to
  }
}
proc ::extend {path} {
  set first [lindex $path 0]
  set last [lindex $path end]
  if {![dict exists $::successors $last]} {
    return
  }
  foreach next [dict get $::successors $last] {
    if {$next eq $first && [llength $path] > 1} {
      lappend ::cycles $path
    } elseif {[string compare $next $first] > 0 && $next ni $path && [llength $path] < $::longest_cycle} {
      extend [concat $path [list $next]]
    }
  }
}
set cycles {}
dict for {edge figures} $edges {
  lassign $edge from to
  if {$from eq $to && [dict exists $figures setup]} {
    lappend cycles [list $from]
  }
}
foreach group $groups {
  extend [list $group]
}

set cycle_rows {}
foreach cycle $cycles {
  set slacks {}
  set hold_slacks {}
  set sum 0.0
  foreach from $cycle to [concat [lrange $cycle 1 end] [lindex $cycle 0]] {
    set figures [dict get $edges [list $from $to]]
    set slack [lindex [dict get $figures setup] 0]
    lappend slacks [format %.1f $slack]
    lappend hold_slacks [expr {[dict exists $figures hold] ? [format %.1f [lindex [dict get $figures hold] 0]] : "-"}]
    set sum [expr {$sum + $slack}]
  }
  lappend cycle_rows [list $sum $cycle $slacks $hold_slacks]
}
set cycle_rows [lsort -real -index 0 $cycle_rows]

# REGISTER PAIRS OF NEGATIVE LOOPS
# A loop of one or two register groups whose sum is negative is looked at register by register: the worst
# sum of a path from one register to another and back. Where that is negative as well, no offset of any
# single register mends the loop; where it is not, only offsets finer than the groups could.
proc ::pair_slacks {from_cells to_cells} {
  set slacks [dict create]
  foreach cell $from_cells {
    set from [get_full_name $cell]
    foreach path [find_timing_paths -from $cell -to $to_cells -path_delay max -corner slow -path_group clk_core \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [get_full_name [get_property $path endpoint]]
      if {[regexp {/SI$} $end_pin]} {
        continue
      }
      dict set slacks [list $from [regsub {/[^/]+$} $end_pin ""]] [get_property $path slack]
    }
  }
  return $slacks
}

set pair_check [dict create]
foreach row $cycle_rows {
  lassign $row sum cycle
  if {$sum >= 0 || [llength $cycle] > 2} {
    continue
  }
  set first [lindex $cycle 0]
  set second [lindex $cycle end]
  if {![dict exists $register_groups $first] || ![dict exists $register_groups $second]} {
    continue
  }
  set forward [pair_slacks [dict get $sources $first] [dict get $sources $second]]
  set backward [expr {$first eq $second ? $forward : [pair_slacks [dict get $sources $second] [dict get $sources $first]]}]
  set worst ""
  dict for {pair slack} $forward {
    lassign $pair from to
    if {$from eq $to || ![dict exists $backward [list $to $from]]} {
      continue
    }
    set pair_sum [expr {$slack + [dict get $backward [list $to $from]]}]
    if {$worst eq "" || $pair_sum < [lindex $worst 0]} {
      set worst [list $pair_sum $from $to]
    }
  }
  dict set pair_check $cycle [expr {$worst eq "" ? "no pair of registers loops" : \
    [format "registers %.1f (%s > %s)" {*}$worst]}]
}

# REPORT
set channel [open $report_file w]
puts $channel "groups: [llength $groups], edges: [dict size $edges], cycles of 1 to $longest_cycle groups: [llength $cycle_rows]"
puts $channel "setup at SS, hold at FF, in ps; own: worst path from a register of the group back to itself"
puts $channel ""
puts $channel [format "%-20s %6s %8s %8s %8s %8s %8s %8s %8s  %s" group members own self_su in_su out_su in_ho out_ho \
  scan_ho fixed]
foreach group $groups {
  set row [list $group [llength [dict get $members $group]]]
  lappend row [expr {[dict exists $own_loop $group] ? [format %.1f [lindex [dict get $own_loop $group] 0]] : "-"}]
  set self [list $group $group]
  lappend row [expr {[dict exists $edges $self setup] ? [format %.1f [lindex [dict get $edges $self setup] 0]] : "-"}]
  foreach key {setup,in setup,out hold,in hold,out} {
    lappend row [expr {[dict exists $shift $group $key] ? [format %.1f [dict get $shift $group $key]] : "-"}]
  }
  set scan {}
  foreach side {in out} {
    if {[dict exists $scan_hold $side,$group]} {
      set scan [expr {$scan eq "" ? [dict get $scan_hold $side,$group] : min($scan, [dict get $scan_hold $side,$group])}]
    }
  }
  lappend row [expr {$scan eq "" ? "-" : [format %.1f $scan]}]
  lappend row [fixed_reason $group]
  puts $channel [format "%-20s %6d %8s %8s %8s %8s %8s %8s %8s  %s" {*}$row]
}

puts $channel ""
puts $channel "edges: setup SS (worst path), hold FF"
foreach edge [lsort [dict keys $edges]] {
  set figures [dict get $edges $edge]
  set setup "-"
  set path ""
  if {[dict exists $figures setup]} {
    lassign [dict get $figures setup] slack start end
    set setup [format %.1f $slack]
    set path "$start -> $end"
  }
  set hold [expr {[dict exists $figures hold] ? [format %.1f [lindex [dict get $figures hold] 0]] : "-"}]
  puts $channel [format "%-20s %-20s %8s %8s  %s" {*}$edge $setup $hold $path]
}

puts $channel ""
puts $channel "cycles: sum of setup at SS, the slack of each edge if offsets shared it evenly, setup and hold of each edge"
foreach row $cycle_rows {
  lassign $row sum cycle slacks hold_slacks
  set pairs [expr {[dict exists $pair_check $cycle] ? "  [dict get $pair_check $cycle]" : ""}]
  puts $channel [format "%8.1f %8.1f  %s  setup %s  hold %s%s" $sum [expr {$sum / [llength $cycle]}] \
    [join [concat $cycle [lindex $cycle 0]] " > "] [join $slacks " "] [join $hold_slacks " "] $pairs]
}
close $channel

set negative 0
foreach row $cycle_rows {
  if {[lindex $row 0] < 0} {
    incr negative
  }
}
puts "loops: [llength $groups] groups, [dict size $edges] edges, [llength $cycle_rows] cycles, $negative with a negative sum"
foreach row [lrange $cycle_rows 0 19] {
  lassign $row sum cycle slacks
  set pairs [expr {[dict exists $pair_check $cycle] ? ", [dict get $pair_check $cycle]" : ""}]
  puts [format "loops: %8.1f  %s  (%s)%s" $sum [join [concat $cycle [lindex $cycle 0]] " > "] [join $slacks " "] $pairs]
}
