read_db $::env(ODB)

# Output ports named in OUTPUT_PORTS leave the copy, and their nets stay as inner nets.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $::env(OUTPUT_PORTS) {
    if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
