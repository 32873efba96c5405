# FLAT DESIGN
# The top's routed netlist with every partition copy linked in, each level's extracted parasitics (the
# partition's once per copy, under its instance path), and one mode's constraints with the tree built.

proc need_file {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $what: $file"
  }
}

foreach lib $::env(LIBS) {
  need_file $lib "Liberty file"
  read_liberty $lib
}
need_file $::env(TOP_NETLIST) "top netlist"
need_file $::env(SLICE_NETLIST) "partition netlist"
# A trial on placed netlists may go without a level's wires (WITHOUT_PARASITICS=1); its verdict is then a
# fail.
set without_parasitics [expr {[info exists ::env(WITHOUT_PARASITICS)] && $::env(WITHOUT_PARASITICS)}]
if {!$without_parasitics} {
  need_file $::env(TOP_SPEF) "top parasitics"
  need_file $::env(SLICE_SPEF) "partition parasitics"
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lodm_top

set slices [lsort [lmap cell [get_cells -filter {ref_name == lodm_slice} *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  fail "the top links [llength $slices] partition copies, not 4"
}

# PARASITICS
# The reader takes each file's own hierarchy divider.
if {[file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
}
if {[file exists $::env(SLICE_SPEF)]} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc_file $::env(SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The slice clocks cross to the core clock only inside the partitions, whose own constraints bound each
# crossing to one core period with its hold check cut. Flat, the same bound is set between each slice clock
# and the core clock, and each raw slice reset is bounded to the reset synchronizers of its own copy.
source [file join [file dirname [info script]] .. constraints core_clock.sdc]
foreach slice $slices {
  regexp {(\d+)$} $slice -> number
  set slice_clock [get_clocks clk_sl$number]
  set core_clock [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from $slice_clock -to $core_clock
  set_false_path -hold -from $slice_clock -to $core_clock
  set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $slice_clock
  set_false_path -hold -from $core_clock -to $slice_clock
  set slice_reset_stages [get_cells -hierarchical -filter "full_name =~ $slice/*u_reset_sync_sl*" *stage_q*]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_sl${number}_n] -to $slice_reset_stages
  set_false_path -hold -from [get_ports rst_sl${number}_n] -to $slice_reset_stages
}

if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  source $::env(CHECK_MUTATE)
}
