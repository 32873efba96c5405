read_db $::env(ODB)
source $::env(CASE)
source [file join [file dirname [info script]] floorplan_check.tcl]
