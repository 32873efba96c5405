# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 with M2 over them, M5 and M6 straps every 20 rows as in the partitions, and M7 every 10.8 um:
# the top's own cells draw about 23 mA over the whole core, so these layers stay light for signal routing.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set strap_pitch [expr {20 * 0.270}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
foreach layer {M6 M7} {
  lassign [dict get $::plan::straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# MESH
# M8 and M9 carry power alone, so both are filled as far as the rules allow: straps of 2.0 um (the largest
# width) 1.0 um apart (the spacing of long wide wires), VDD and VSS alternating, 6.0 um from one strap of a
# rail to the next. Each rail then has a third of each layer, 1.2 ohm a square in each direction.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules (V6 45 nm), and between M8 and M9 the streamed
# layout.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# Their supply pins are M4 rails across the macro, 44 a rail on a bank. A bank draws 3.2 mA at its 2.0 mW,
# but 13 mA with the power of its typical Liberty view added, in 8.4 x 33.6 um, so each macro gets a stack
# of its own up to the mesh: M5 every 2.16 um on the rails, M6 every 2.7 um, and M7 every 2.7 um (three
# straps a rail over a bank, two over a context memory) under the M8 straps.
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.2 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8}

# PARTITIONS
# Their supply pins are M6 straps; M7 straps over each partition join them to the mesh. A partition draws
# 3.4 mA, so a strap every 5.4 um is ample.
define_pdn_grid -name partitions -macro -cells lodm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
