# CLOCK OFFSETS
# Shared by the clock tree hooks and the offset table. Hooks are sourced inside a procedure, so these
# procedures live in the global namespace.

proc ::register_file_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach name {wclk rclk} {
      lappend found [$inst findITerm $name]
    }
  }
  return $found
}

# REGISTER-FILE CLOCK GATES
# In the low-power derivative a register file's clock pin hangs on a clock gate's output (through the
# gate's buffer once that is in). The gate that stands behind a pin, or empty where none does.
proc ::register_file_gate {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUFx* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# {gate {macro clock iterms}} of every gated register-file pin.
proc ::register_file_gates {} {
  set gates [dict create]
  foreach iterm [register_file_clock_iterms] {
    set gate [register_file_gate $iterm]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $iterm
    }
  }
  return $gates
}

# OFFSET LIST
# Each line holds a pin pattern and its latency against the mean register arrival, in ps; # starts a comment.
proc ::read_offsets {file} {
  set entries {}
  set channel [open $file r]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      error "offsets: $file line $number is not a pin pattern and an offset: $line"
    }
    lappend entries [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $entries
}

# {pin offset ...} in list order; a pattern that matches no pin is an error.
proc ::offset_sinks {file} {
  set sinks [dict create]
  foreach {pattern offset} [read_offsets $file] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "offsets: $pattern matches no pin"
    }
    foreach pin $pins {
      dict set sinks [get_full_name $pin] $offset
    }
  }
  return $sinks
}

# CLOCK ARRIVALS
# The latency of the rising clock edge at a pin, midway between its early and late arrival, as the port
# budgets count it; empty where the clock does not arrive.
proc ::pin_latency {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the registers that the clock reaches, macros and clock gates left out, as sign-off's mean
# arrival counts them.
proc ::domain_register_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# {pin latency ...} of the domain's registers and their mean, at one scene.
proc ::domain_latencies {clock scene} {
  set latencies [dict create]
  foreach pin [domain_register_pins $clock] {
    set latency [pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  return $latencies
}

proc ::mean_of {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PARTITION INSERTION
# The clock tree delay inside a partition at its clock pin, from its view's max_clock_tree_path table of
# the rising edge, interpolated at the pin's slew.
proc ::view_insertion {lib_file pin_name slew} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "offsets: $lib_file has no pin $pin_name"
  }
  set at [string first "max_clock_tree_path" $text $start]
  if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "offsets: $lib_file has no insertion table for $pin_name"
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "offsets: $lib_file has no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc ::pin_slew {pin scene} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay max -scene $scene -fields slew -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set name [get_full_name $pin]
  foreach line [split $text \n] {
    if {[string first $name $line] >= 0 && [regexp {^\s*(?:\d+\s+)?(?:[0-9.]+\s+)?([0-9.]+)\s+[0-9.-]+\s+[0-9.-]+\s+[v^]} $line -> slew]} {
      return $slew
    }
  }
  return 0.0
}

# CLOCK TREE NETS
# Nets that the clock port reaches through buffers alone, so no clock gate stands between them and the root,
# each with its driving pin.
proc ::tree_nets {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set root [$bterm getNet]
  set found [list $root $bterm]
  set pending [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      lappend found $next $output
      lappend pending $next
    }
  }
  return $found
}

proc ::iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $iterm]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc ::sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# ATTACHING SINKS
# A group of sinks (one register file pin, or registers of one offset that share a leaf net) gets a buffer of
# its own, driven from the tree net whose arrival plus the buffer's delay comes nearest its target. The
# buffer's size is then chosen by the latency achieved, and the next nearest net is tried while the error is
# over the tolerance. The buffers are dont_touch, so that repairs keep them.
namespace eval ::attach {
  variable cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  variable guess 42.0
  variable radius 70.0
  variable tolerance 6.0
  variable count 0
}

proc ::attach::group_latency {pins scene} {
  set values {}
  foreach pin $pins {
    set latency [pin_latency $pin clk_core $scene]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  return [mean_of $values]
}

# {net latency distance} of the tree nets near a point, nearest first.
proc ::attach::candidates {tree point} {
  lassign $point x y
  set found {}
  foreach {net driver} $tree {
    if {[string match offset_buf* [$net getName]] || [string match offset_net* [$net getName]]} {
      continue
    }
    set distance ""
    foreach iterm [concat [list $driver] [$net getITerms]] {
      lassign [iterm_point $iterm] px py
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance > $::attach::radius} {
      continue
    }
    if {[string match *dbBTerm* $driver]} {
      set latency 0.0
    } else {
      set latency [pin_latency [sta_pin $driver] clk_core slow]
    }
    if {$latency ne ""} {
      lappend found [list $net $latency $distance]
    }
  }
  return [lsort -real -index 2 $found]
}

# Attaches the iterms to a new buffer on net and returns the buffer.
proc ::attach::drive_from {net iterms point cell} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  incr ::attach::count
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  lassign $point x y
  return [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name offset_buf$::attach::count -net_name offset_net$::attach::count]
}

# The best size for a buffer that stands, as {error cell}, among the sizes that keep the clock slew at its own
# loads within the margin at SS; the one with the least slew if none does. Sized by latency alone, a BUFx2 took
# two bank pins to 118 ps.
proc ::attach::size_buffer {buffer pins target {estimate -placement} {loads ""}} {
  if {$loads eq ""} {
    set loads $pins
  }
  set best ""
  set least ""
  foreach cell $::attach::cells {
    replace_cell $buffer $cell
    estimate_parasitics $estimate
    set error [expr {[group_latency $pins slow] - $target}]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$least eq "" || $slew < [lindex $least 0]} {
      set least [list $slew $error $cell]
    }
    if {$slew > $::attach::slew_margin} {
      continue
    }
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $cell]
    }
  }
  if {$best eq ""} {
    set best [lrange $least 1 2]
  }
  replace_cell $buffer [lindex $best 1]
  estimate_parasitics $estimate
  return $best
}

# Returns {error net cell buffer}. The buffer's delay is guessed first, then taken from each trial, and the
# next net is chosen with it.
proc ::attach::group {tree iterms target {buffer ""} {measured ""}} {
  # A clock gate is attached by its clock pin and judged at the register-file pins behind it.
  if {$measured eq ""} {
    set measured $iterms
  }
  set pins [lmap iterm $measured {sta_pin $iterm}]
  set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
  set point [list [mean_of $xs] [mean_of $ys]]
  set remaining [candidates $tree $point]
  if {[llength $remaining] == 0} {
    error "attach: no tree net within $::attach::radius um of [get_full_name [lindex $pins 0]]"
  }
  set delay $::attach::guess
  set result ""
  if {$buffer ne ""} {
    unset_dont_touch $buffer
  }
  for {set trial 0} {$trial < 6 && [llength $remaining] > 0} {incr trial} {
    set ranked {}
    set index 0
    foreach candidate $remaining {
      lassign $candidate net latency distance
      lappend ranked [list [expr {abs($latency + $delay - $target) + 0.05 * $distance}] $index]
      incr index
    }
    set index [lindex [lsort -real -index 0 $ranked] 0 1]
    lassign [lindex $remaining $index] net latency distance
    set remaining [lreplace $remaining $index $index]
    if {$buffer eq ""} {
      set buffer [get_full_name [drive_from $net $iterms $point [lindex $::attach::cells 2]]]
    } else {
      set input [sta::sta_to_db_pin [get_pins $buffer/A]]
      $input disconnect
      $input connect $net
    }
    lassign [size_buffer $buffer $pins $target -placement [lmap iterm $iterms {sta_pin $iterm}]] error cell
    set delay [expr {$target + $error - $latency}]
    if {$result eq "" || abs($error) < abs([lindex $result 0])} {
      set result [list $error $net $cell]
    }
    if {abs($error) <= $::attach::tolerance} {
      break
    }
  }
  set input [sta::sta_to_db_pin [get_pins $buffer/A]]
  $input disconnect
  $input connect [lindex $result 1]
  replace_cell $buffer [lindex $result 2]
  set_dont_touch $buffer
  estimate_parasitics -placement
  if {$measured ne $iterms && abs([group_latency $pins slow] - $target) > $::attach::tolerance} {
    trim_gate_buffer $pins $target
  }
  return [list [expr {[group_latency $pins slow] - $target}] [[lindex $result 1] getName] [lindex $result 2] $buffer]
}

# A gated group whose sizes in front of the gate leave it off its target is trimmed by the size of the
# gate's own buffer, among those that keep the pins' clock slew under the margin at SS (design review, L2).
namespace eval ::attach {
  variable gate_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  variable slew_margin 50.0
}

proc ::attach::trim_gate_buffer {pins target {estimate -placement}} {
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match rf_gate_buf* [$driver getName]]} {
    return
  }
  set buffer [get_cells [$driver getName]]
  set original [get_property $buffer ref_name]
  unset_dont_touch $buffer
  set best ""
  foreach cell $::attach::gate_cells {
    replace_cell $buffer $cell
    estimate_parasitics $estimate
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$slew > $::attach::slew_margin} {
      continue
    }
    set error [expr {[group_latency $pins slow] - $target}]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $cell]
    }
  }
  replace_cell $buffer [expr {$best eq "" ? $original : [lindex $best 1]}]
  set_dont_touch $buffer
  estimate_parasitics $estimate
}
