# expect: start value 52%, window
# Every other standard cell of the top removed, so that its utilization falls out of the window.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|fakeregfile|lodm_slice)} $name]} {
    continue
  }
  if {[incr count] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
