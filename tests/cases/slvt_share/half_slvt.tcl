# expect: cells SLVT.*against 28%
# Every other logic cell turned to its SLVT twin, which has the same footprint.
set db [ord::get_db]
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr turn] % 2 == 0} {
    $inst swapMaster $twin
  }
}
