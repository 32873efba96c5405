# LAYOUT OF ONE LEVEL
# A database, or a DEF with its LEF files, then the case script if one is given.

proc need_file {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $what: $file"
  }
}

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  need_file $::env(ODB) "database"
  read_db $::env(ODB)
  set layout $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    need_file $lef "LEF file"
    read_lef $lef
  }
  need_file $::env(DEF) "DEF"
  read_def $::env(DEF)
  set layout $::env(DEF)
}
if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  source $::env(CHECK_MUTATE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  fail "$layout holds [$block getName], not $level"
}

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc kind_of {master} {
  set name [$master getName]
  if {$name eq "lodm_slice"} {
    return partition
  }
  if {[string match fakeregfile_* $name]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  return cell
}
