set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# LVT is read first, so it sets the units and is the main flavour.
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $::env(LIB_DIR)/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libs

# The register files have a typical view only. The slice partition is a hardened block, seen through the
# timing view of its layout.
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# The kit's small xp cells crowd the pins, DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
# RVT is barred because the leakage price otherwise makes it nearly every cell. The clock gate wrapper still
# instantiates ICGx1 in RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_R}

# DESIGN
set rtl_options {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $assignment
}
# A derivative's defines, from its design file (none for the base design).
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
  }
}
foreach block $::env(SYNTH_BLOCKS) {
  lappend rtl_options -blackbox $block
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers keep their names and stay one to one with the RTL, so the register-level checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay modules for the cell count and for instance paths, while logic is optimised across them.
# The wrappers keep their borders, so synchronizers and clock gates remain recognisable.
set_keep_hierarchy -all -across
set_keep_hierarchy lodm_sync lodm_reset_sync lodm_clock_gate

set_thread_count $::env(NUM_CORES)
# The constraints source the sign-off command's procedures for port budgets.
read_sdc -read_dir $::env(SYNTH_SDC_PROC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_estimate > $out/estimate.txt
report_cell_usage > $out/stat.txt
write_netlist -flat -paths $out/netlist.v
write_netlist $out/netlist_hier.v
write_register_record -flat $out/registers.tsv

# SYNCHRONIZER INSTANCES
# Walk the kept hierarchy from the top and list every instance of a synchronizer wrapper.
proc read_hierarchy {file} {
  set children [dict create]
  set module ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
      if {![string match *_ASAP7_75t_* $type]} {
        dict lappend children $module [list $type $instance]
      }
    }
  }
  close $channel
  return $children
}

proc find_instances {children module prefix pattern} {
  set found {}
  foreach child [dict get $children $module] {
    lassign $child type instance
    if {![dict exists $children $type]} {
      continue
    }
    if {[regexp $pattern $type]} {
      lappend found $prefix$instance
    }
    lappend found {*}[find_instances $children $type $prefix$instance. $pattern]
  }
  return $found
}

set hierarchy [read_hierarchy $out/netlist_hier.v]
set sync_pattern {^lodm_(reset_)?sync($|\$|__)}
set sync_instances [find_instances $hierarchy $top "" $sync_pattern]
set channel [open $out/sync_instances.txt w]
foreach instance $sync_instances {
  puts $channel $instance
}
close $channel

# CELL COUNT BY UNIT
# Names in the flat netlist begin with the path of their kept module, so the first level names the unit.
proc unit_of {instance} {
  set dot [string first . $instance]
  if {$dot < 0} {
    return "(top level)"
  }
  return [string range $instance 0 [expr {$dot - 1}]]
}

proc in_sync {instance sync_instances} {
  foreach prefix $sync_instances {
    if {[string first $prefix. $instance] == 0} {
      return 1
    }
  }
  return 0
}

set area_of [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}

set units [dict create]
set flavour [dict create L 0 R 0 SL 0]
set total_cells 0
set total_area 0.0
set scan_area 0.0
set channel [open $out/netlist.v r]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_(L|R|SL))\s+\\?(\S+)\s+\($} $line -> cell vt instance]} {
    continue
  }
  set unit [unit_of $instance]
  set area [dict get $area_of $cell]
  set flop [regexp {^(DFF|SDF)} $cell]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0]
  }
  lassign [dict get $units $unit] count flops unit_area
  dict set units $unit [list [incr count] [expr {$flops + $flop}] [expr {$unit_area + $area}]]
  dict incr flavour $vt
  incr total_cells
  set total_area [expr {$total_area + $area}]

  # Each plain flop outside a synchronizer becomes the scan flop of the same drive after the floorplan.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\S+)$} $cell -> drive suffix] && ![in_sync $instance $sync_instances]} {
    set area [dict get $area_of SDFHx${drive}_ASAP7_75t_$suffix]
  }
  set scan_area [expr {$scan_area + $area}]
}
close $channel

set channel [open $out/synth_cells.txt w]
puts $channel [format "%-24s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count flops unit_area
  puts $channel [format "%-24s %8d %8d %10.1f" $unit $count $flops $unit_area]
}
puts $channel [format "%-24s %8d %8s %10.1f" total $total_cells "" $total_area]
puts $channel ""
puts $channel [format "area with scan flops %.1f um2" $scan_area]
foreach vt {L R SL} {
  set share [expr {100.0 * [dict get $flavour $vt] / max($total_cells, 1)}]
  puts $channel [format "flavour %-3s %8d cells %5.1f%%" $vt [dict get $flavour $vt] $share]
}
close $channel

set channel [open $out/cell_area.txt w]
puts $channel [format "%.3f" $scan_area]
close $channel
