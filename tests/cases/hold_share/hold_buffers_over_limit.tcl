# expect: hold buffers.*against 8%
# Hold buffers named as repair names them, added until they take a tenth of the standard-cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP|fakeregfile|lodm_slice)} [[$inst getMaster] getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set added [expr {int(ceil(0.1 * $area / ([$master getWidth] * [$master getHeight]) / 0.9))}]
for {set i 0} {$i < $added} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
