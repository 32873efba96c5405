source [file join [file dirname [info script]] scan_common.tcl]

# SCAN FLOPS
# Every plain flop outside a synchronizer becomes the scan flop of the same drive. Both store D and drive QN,
# so the function is unchanged while scan_en is low. The instance keeps its name and its nets.
set block [ord::get_db_block]
set db [ord::get_db]
set exclusions [read_scan_exclusions $::env(SCAN_EXCLUDE_FILE)]
set scan_enable [find_or_make_port_net $block scan_en]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  if {[in_synchronizer $inst $exclusions]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"

# A destroyed instance takes the constraints that name it along, exceptions on its flop included. Reading the
# constraint file again puts them on the scan flops, and the other constraints come back unchanged.
read_sdc $::env(FLOW_SDC_SOURCE)
