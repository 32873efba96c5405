source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] path_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
estimate_parasitics -global_routing

# OFFSETS ON GLOBAL ROUTES
# The routed clock wires move the offset sinks against the registers' mean by more than the placement
# estimate of the tree step showed. A group that sizing on the routes cannot bring back is attached again
# on placement estimates, to its target less the difference between the two estimates, in up to two rounds,
# each followed by an incremental route and a measure on the routes.
set offsets [offset_sinks $::env(TOP_OFFSETS)]
proc ::offset_groups {offsets} {
  set gates [register_file_gates]
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match offset_buf* [$inst getName]]} {
      continue
    }
    set iterms {}
    set measured {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $gates $name]} {
        # a register-file gate, judged at the pins behind it
        lappend iterms $iterm
        lappend measured {*}[dict get $gates $name]
      } elseif {[dict exists $offsets [get_full_name [sta_pin $iterm]]]} {
        lappend iterms $iterm
        lappend measured $iterm
      }
    }
    if {[llength $iterms] > 0} {
      lappend groups [$inst getName] $iterms [dict get $offsets [get_full_name [sta_pin [lindex $measured 0]]]] $measured
    }
  }
  return $groups
}

proc ::group_errors {groups} {
  set mean [mean_of [dict values [domain_latencies clk_core slow]]]
  set errors {}
  foreach {buffer iterms offset measured} $groups {
    set pins [lmap iterm $measured {sta_pin $iterm}]
    lappend errors [expr {[attach::group_latency $pins slow] - $mean - $offset}]
  }
  return [list $mean $errors]
}

set groups [offset_groups $offsets]

# TREE DRIVERS UNDER ATTACH BUFFERS
# An attach buffer loads the tree net that it hangs on, so every register below that net's driver arrives
# later. Four of them on a BUFx4 of the grade g1200 put 292 registers, 99 of fabric port 0 among them, 41.6 ps
# behind the mean at sign-off, over the grade's port skew bound of 41.7 ps. With TOP_TREE_DRIVER_BOUND_PS set,
# such a driver is sized up when its registers' mean is later than the bound behind the domain's mean; the
# groups are sized on the routes after it.
proc ::registers_below {net latencies} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta_pin $iterm]
      if {[dict exists $latencies [get_full_name $pin]]} {
        lappend found $pin
        continue
      }
      if {[string match offset_buf* [$inst getName]] || [string match rf_gate* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach {pattern output} {BUFx* Y ICG* GCLK} {
        if {[string match $pattern $master]} {
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $found
}

proc ::size_tree_drivers {tree bound} {
  set latencies [domain_latencies clk_core slow]
  set mean [mean_of [dict values $latencies]]
  set count 0
  foreach {net driver} $tree {
    if {[string match *dbBTerm* $driver] || [string match offset_buf* [[$driver getInst] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match offset_buf* [[$iterm getInst] getName]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      continue
    }
    set pins [registers_below $net $latencies]
    if {[llength $pins] == 0} {
      continue
    }
    set late [expr {[attach::group_latency $pins slow] - $mean}]
    set cell [get_cells [[$driver getInst] getName]]
    set original [get_property $cell ref_name]
    set larger [lrange $::attach::cells [expr {[lsearch -exact $::attach::cells $original] + 1}] end]
    if {$late <= $bound || [lsearch -exact $::attach::cells $original] < 0 || [llength $larger] == 0} {
      continue
    }
    if {$count == 0} {
      global_route -start_incremental
    }
    set best [list $late $original]
    foreach size $larger {
      replace_cell $cell $size
      estimate_parasitics -global_routing
      set error [expr {[attach::group_latency $pins slow] - $mean}]
      if {abs($error) < abs([lindex $best 0])} {
        set best [list $error $size]
      }
    }
    replace_cell $cell [lindex $best 1]
    estimate_parasitics -global_routing
    puts [format "tree drivers: %s %s to %s, %d registers below it %+.1f ps to %+.1f ps from the mean" \
      [get_full_name $cell] $original [lindex $best 1] [llength $pins] $late [lindex $best 0]]
    incr count
  }
  if {$count > 0} {
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_tree_drivers.rpt
    estimate_parasitics -global_routing
  }
  puts "tree drivers: $count sized"
  return $count
}

set drivers_sized 0
if {[info exists ::env(TOP_TREE_DRIVER_BOUND_PS)] && $::env(TOP_TREE_DRIVER_BOUND_PS) ne ""} {
  set drivers_sized [size_tree_drivers [tree_nets clk_core] $::env(TOP_TREE_DRIVER_BOUND_PS)]
}

# A group off its target on the routes is first sized again on the routes themselves, which keeps its
# wires.
lassign [group_errors $groups] routed_mean routed_errors
set resized 0
foreach {buffer iterms offset measured} $groups routed $routed_errors {
  if {abs($routed) > $::attach::tolerance} {
    unset_dont_touch $buffer
    set pins [lmap iterm $measured {sta_pin $iterm}]
    attach::size_buffer $buffer $pins [expr {$routed_mean + $offset}] -global_routing \
      [lmap iterm $iterms {sta_pin $iterm}]
    set_dont_touch $buffer
    incr resized
  }
}
puts "offsets: $resized groups sized again on the routes"

# Attaching again moves the neighbours of a group too, so a round runs only while some sink is off by more
# than 15 ps, inside the specification's 20 ps. In F7 a second round took u_bank3_hi's write clock from
# 9.6 ps to 30.7 ps off. With TOP_OFFSET_ROUNDS set, only the groups off by more than 15 ps are attached
# again, in as many rounds; in the grade's first build a second round of every group off by 6 ps took
# u_bank6_lo's read clock from 15.5 ps to 39.9 ps off.
set routed_tolerance 15.0
set offset_rounds 2
set reattach_error $::attach::tolerance
if {[info exists ::env(TOP_OFFSET_ROUNDS)]} {
  set offset_rounds $::env(TOP_OFFSET_ROUNDS)
  set reattach_error $routed_tolerance
}
for {set round 1} {$round <= $offset_rounds} {incr round} {
  lassign [group_errors $groups] routed_mean routed_errors
  set worst [tcl::mathfunc::max {*}[lmap error $routed_errors {expr {abs($error)}}]]
  puts [format "offsets: round %d, mean %.1f ps on global routes, largest error %.1f ps" $round $routed_mean $worst]
  if {$worst <= $routed_tolerance} {
    break
  }
  global_route -start_incremental
  estimate_parasitics -placement
  lassign [group_errors $groups] placed_mean placed_errors
  set tree [tree_nets clk_core]
  set moved 0
  foreach {buffer iterms offset measured} $groups routed $routed_errors placed $placed_errors {
    if {abs($routed) <= $reattach_error} {
      continue
    }
    set bias [expr {$routed - $placed}]
    lassign [attach::group $tree $iterms [expr {$placed_mean + $offset - $bias}] $buffer $measured] error net cell
    puts [format "offsets: %-40s routed error %+5.1f ps, bias %+5.1f ps, %s from %s" \
      [get_full_name [sta_pin [lindex $measured 0]]] $routed $bias $cell $net]
    incr moved
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_offsets_$round.rpt
  estimate_parasitics -global_routing
  puts "offsets: round $round attached $moved groups again"
}

# REPAIR ON GLOBAL ROUTES
# As after the tree: setup, then hold at SS and FF with the kit's hold buffers freed, then hold under the
# shift constraints, then the functional constraints again and setup around the new hold buffers.
global_route -start_incremental
repair_design_helper

# The scan enable is held by case analysis in both modes, so repair left the slew of its buffer tree
# unchecked, and the extracted F9 had 54 scan inputs of the crossbar at 0.401 ns against 0.32. Its tree is
# repaired once more with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
# A variant may give the slice inputs more hold margin here (TOP_SLICE_INPUT_HOLD_MARGIN_PS): on the compact
# top a slice input kept 17.9 ps of hold at FF on global routes and missed by 4.2 ps once routed (compact
# closure record), so its estimate is not trusted to the flow's 10 ps. The slice clocks' hold uncertainty is
# raised by that much for one more repair; at the top they time only paths to and from the partitions'
# slice-clock pins. The constraints are read again below.
if {[info exists ::env(TOP_SLICE_INPUT_HOLD_MARGIN_PS)]} {
  set_clock_uncertainty -hold [expr {8 + $::env(TOP_SLICE_INPUT_HOLD_MARGIN_PS)}] [get_clocks clk_sl*]
  repair_timing_helper -hold
}
read_sdc $::env(TOP_SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing_helper -hold
read_sdc $::env(FLOW_SDC_SOURCE)
set_dont_use $hold_cells

# A hold buffer before a register file's read enable left that path 5 ps short at SS, so setup is
# repaired once more around the hold buffers.
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# OFFSETS AFTER THE REPAIR
# The repair moves the mean and the routes again. Each register-file gate still off its target is sized once
# more on the routes, by its buffer in front and the gate's buffer behind it, which keeps every wire. On the
# low-power top the gated write clocks ended 11 to 41 ps late without this step. A gate that sizing leaves
# more than 8 ps off (a bank read clock at 20.1 ps ended 25.1 ps off once routed, and detailed routing moved
# the gated pins by -6 to +10 ps from their global routes) tries, in up to two passes, the nearest
# tree nets on the routes themselves, each routed and sized before it is judged, since attaching again on
# placement estimates with their difference to the routes as a bias went wrong by up to 40 ps there. Ungated
# groups take the same steps: with their buffers held to the slew margin, the base top's read clocks ended up
# to 22 ps off their intent without them.
proc ::size_on_routes {buffer pins target gated loads} {
  unset_dont_touch $buffer
  attach::size_buffer $buffer $pins $target -global_routing $loads
  set_dont_touch $buffer
  if {$gated && abs([attach::group_latency $pins slow] - $target) > $::attach::tolerance} {
    attach::trim_gate_buffer $pins $target -global_routing
  }
  return [expr {[attach::group_latency $pins slow] - $target}]
}

proc ::attach_on_routes {tree buffer iterms measured target} {
  set pins [lmap iterm $measured {sta_pin $iterm}]
  set loads [lmap iterm $iterms {sta_pin $iterm}]
  set input [sta::sta_to_db_pin [get_pins $buffer/A]]
  set start_net [$input getNet]
  set start_latency [pin_latency [get_pins $buffer/A] clk_core slow]
  set delay [expr {[attach::group_latency $pins slow] - $start_latency}]
  set ranked {}
  foreach candidate [attach::candidates $tree [iterm_point [lindex $iterms 0]]] {
    lassign $candidate net latency distance
    if {$net ne $start_net} {
      lappend ranked [list [expr {abs($latency + $delay - $target)}] $net]
    }
  }
  set best [list [expr {[attach::group_latency $pins slow] - $target}] $start_net [get_property [get_cells $buffer] ref_name]]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::route_nets - 1}]] {
    set net [lindex $item 1]
    global_route -start_incremental
    unset_dont_touch $buffer
    $input disconnect
    $input connect $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    set error [size_on_routes $buffer $pins $target [expr {$measured ne $iterms}] $loads]
    if {abs($error) < abs([lindex $best 0])} {
      set best [list $error $net [get_property [get_cells $buffer] ref_name]]
    }
  }
  global_route -start_incremental
  unset_dont_touch $buffer
  $input disconnect
  $input connect [lindex $best 1]
  replace_cell $buffer [lindex $best 2]
  set_dont_touch $buffer
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [size_on_routes $buffer $pins $target [expr {$measured ne $iterms}] $loads]
}

lassign [group_errors $groups] routed_mean routed_errors
set sized 0
set moved 0
foreach {buffer iterms offset measured} $groups routed $routed_errors {
  if {abs($routed) > $::attach::tolerance} {
    if {$sized == 0} {
      global_route -start_incremental
    }
    size_on_routes $buffer [lmap iterm $measured {sta_pin $iterm}] [expr {$routed_mean + $offset}] \
      [expr {$measured ne $iterms}] \
      [lmap iterm $iterms {sta_pin $iterm}]
    incr sized
  }
}
if {$sized > 0} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_offsets_sized.rpt
  estimate_parasitics -global_routing
}
# A variant may try more nets in more passes (TOP_OFFSET_ROUTE_NETS, TOP_OFFSET_ROUTE_PASSES): with four nets
# in two passes, a context read clock of the compact top ended 20.5 ps off its intent.
set ::route_nets [expr {[info exists ::env(TOP_OFFSET_ROUTE_NETS)] ? $::env(TOP_OFFSET_ROUTE_NETS) : 4}]
set route_passes [expr {[info exists ::env(TOP_OFFSET_ROUTE_PASSES)] ? $::env(TOP_OFFSET_ROUTE_PASSES) : 2}]
set tree [tree_nets clk_core]
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  lassign [group_errors $groups] routed_mean routed_errors
  set tried 0
  foreach {buffer iterms offset measured} $groups routed $routed_errors {
    if {abs($routed) > 8.0} {
      set error [attach_on_routes $tree $buffer $iterms $measured [expr {$routed_mean + $offset}]]
      puts [format "offsets: %-40s tried on the routes, error %+5.1f ps to %+5.1f ps" \
        [get_full_name [sta_pin [lindex $measured 0]]] $routed $error]
      incr tried
    }
  }
  if {$tried == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_offsets_tried_$pass.rpt
  estimate_parasitics -global_routing
  incr moved $tried
}
# The gates' new latencies move the hold of the register files' inputs, which the repair above met on the
# old ones (u_engine0's context write data missed by 0.9 ps at FF once routed), so hold is repaired once more
# in both modes, and setup after it.
if {$sized > 0 || $moved > 0 || $drivers_sized > 0} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  read_sdc $::env(TOP_SHIFT_SDC)
  estimate_parasitics -global_routing
  repair_timing_helper -hold
  read_sdc $::env(FLOW_SDC_SOURCE)
  set_dont_use $hold_cells
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_offsets_hold.rpt
  estimate_parasitics -global_routing
}
lassign [group_errors $groups] routed_mean routed_errors
puts [format "offsets: after the repair %d gates sized and %d tried on the routes, mean %.1f ps, largest error %.1f ps" \
  $sized $moved $routed_mean [tcl::mathfunc::max {*}[lmap error $routed_errors {expr {abs($error)}}]]]

# REPORTS ON GLOBAL ROUTES
report_stage $::env(REPORTS_DIR)/5_grt_summary.rpt "global route"
report_clock_tree $::env(REPORTS_DIR)/5_clock_tree.rpt $::env(TOP_OFFSETS)
report_offsets $::env(REPORTS_DIR)/5_offsets.rpt $::env(TOP_OFFSETS)
