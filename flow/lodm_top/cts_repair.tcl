source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] path_report.tcl]
source [file join [file dirname [info script]] .. common scan_common.tcl]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] scan_restitch.tcl]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
estimate_parasitics -placement

# TRUNK RULE
# Nets of the core clock tree that feed only tree buffers carry whole branches. Double spacing keeps the
# neighbours' coupling off their edges. A double width was tried first, but the router keeps wide wires on
# M4 to M7 at the least width wherever the cuts under them must match, and wrote them as tapers without
# the spacing either.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk 0
foreach {net driver} [tree_nets clk_core] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -regexp $loads {^BUFx}]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets of clk_core get the rule clock_trunk"
estimate_parasitics -placement

# OFFSET SINKS
# Each register file clock pin, and each group of offset registers on one leaf net, gets a buffer of its own
# on the tree net that brings it nearest its target at SS. A register at offset 0 stays where the tree put it.
set offsets [offset_sinks $::env(TOP_OFFSETS)]
set mean [mean_of [dict values [domain_latencies clk_core slow]]]
puts [format "offsets: mean register arrival of clk_core %.1f ps at SS" $mean]
set block [ord::get_db_block]
set group_offset [dict create]
set group_iterms [dict create]
set group_measured [dict create]
dict for {name offset} $offsets {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set gate [register_file_gate $iterm]
  if {$gate ne ""} {
    # A gated register file: its gate's clock pin is the sink, judged at the pins behind the gate, which
    # must share one offset.
    set key [$gate getName]
    if {[dict exists $group_offset $key] && [dict get $group_offset $key] != $offset} {
      error "offsets: the pins behind $key have offsets [dict get $group_offset $key] and $offset"
    }
    if {![dict exists $group_iterms $key]} {
      dict set group_iterms $key [list [$gate findITerm CLK]]
    }
    dict set group_offset $key $offset
    dict lappend group_measured $key $iterm
    continue
  } elseif {$net eq "NULL"} {
    set key $name
  } elseif {$offset != 0} {
    set key "[$net getName] $offset"
  } else {
    continue
  }
  dict set group_offset $key $offset
  dict lappend group_iterms $key $iterm
}
foreach iterm [register_file_clock_iterms] {
  if {([$iterm getNet] eq "NULL" || [register_file_gate $iterm] ne "") \
      && ![dict exists $offsets [get_full_name [sta_pin $iterm]]]} {
    error "offsets: [get_full_name [sta_pin $iterm]] is off the tree and has no offset"
  }
}

set tree [tree_nets clk_core]
set attached {}
dict for {key iterms} $group_iterms {
  set offset [dict get $group_offset $key]
  set measured [expr {[dict exists $group_measured $key] ? [dict get $group_measured $key] : $iterms}]
  lassign [attach::group $tree $iterms [expr {$mean + $offset}] "" $measured] error net cell buffer
  lappend attached $buffer $iterms $offset $measured
  puts [format "offsets: %-40s %3d sinks, intent %+6.1f ps, error %+5.1f ps, %s from %s" \
    [get_full_name [sta_pin [lindex $measured 0]]] [llength $measured] $offset $error $cell $net]
}

# PORT BUFFERS
# Placement repair took the buffer off an input whose logic sits near its pin (fp3_ready), and repair after
# global routing took another (fp0_ready). Every switching port gets one back, and every port buffer is kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  if {[regexp {^(clk_|scan_en$)} [$bterm getName]]} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    continue
  }
  if {$unbuffered} {
    lassign [iterm_point $bterm] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
      -buffer_name port_buf -net_name port_net]
    set_dont_touch $buffer
    puts "cts: port buffer [get_full_name $buffer] for [$bterm getName]"
  }
}

# SLICE CLOCKS
# Each slice clock runs from its west port to its partition through one buffer.
foreach slice {0 1 2 3} {
  set net [[$block findBTerm clk_sl$slice] getNet]
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {$loads eq "lodm_slice"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name clk_sl${slice}_buf \
      -net_name clk_sl${slice}_buffered
  }
  puts "cts: clk_sl$slice port drives [join [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] {, }]"
}

report_offsets $::env(REPORTS_DIR)/4_offsets_before_repair.rpt $::env(TOP_OFFSETS)

# REPAIR AT SS AND FF
# The kit's hold buffers (HB*) give two to three times the delay of BUFx2 for their area at FF. They are
# barred with the other small xp cells for the rest of the flow and freed for hold repair alone.
repair_timing_helper -setup

# OFFSETS AFTER SETUP REPAIR
# Setup repair sizes the tree, so the mean moves. Each group that left its target is attached again, to the
# best net and size for the new mean, before hold is repaired around the final clocks.
set mean [mean_of [dict values [domain_latencies clk_core slow]]]
puts [format "offsets: mean register arrival of clk_core %.1f ps at SS after setup repair" $mean]
set tree [tree_nets clk_core]
set moved 0
foreach {buffer iterms offset measured} $attached {
  set pins [lmap iterm $measured {sta_pin $iterm}]
  set error [expr {[attach::group_latency $pins slow] - $mean - $offset}]
  if {abs($error) > $::attach::tolerance + 2.0} {
    lassign [attach::group $tree $iterms [expr {$mean + $offset}] $buffer $measured] error net cell
    puts [format "offsets: %-40s attached again, error %+5.1f ps, %s from %s" \
      [get_full_name [lindex $pins 0]] $error $cell $net]
    incr moved
  }
}
if {$moved > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "offsets: $moved groups attached again after setup repair"

set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold

# The shift mode has periods and scan port budgets of its own, and sign-off times its hold apart. A second
# pass repairs under the shift constraints, and reading the functional ones again restores the others.
read_sdc $::env(TOP_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
read_sdc $::env(FLOW_SDC_SOURCE)
set_dont_use $hold_cells

detailed_placement
estimate_parasitics -placement

# REPORTS
report_stage $::env(REPORTS_DIR)/4_cts_summary.rpt "clock tree and repair"
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt $::env(TOP_OFFSETS)
report_offsets $::env(REPORTS_DIR)/4_offsets.rpt $::env(TOP_OFFSETS)
