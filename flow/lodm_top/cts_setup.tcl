source [file join [file dirname [info script]] clock_offsets.tcl]

# CLOCK WIRES
# The tree routes on M4 to M7, whose resistance is 12 to 20 mohm/um against the platform's clock estimate of
# 51. M5 stands for that range while the tree is built and repaired.
set_wire_rc -clock -layer M5

# REGISTER FILES OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked apart from the registers. Their clock
# pins are left open while the tree is built and attached to it at their offsets afterwards.
# Where a clock gate stands in front of a register file (the low-power derivative), the gate is taken off
# instead, and the pins stay on the gate's output behind a buffer sized for them, so that every pin keeps
# its gate. The gate's clock pin then becomes the offset sink. A bank gate drives two macro pins of 25 fF
# each, a context gate one; BUFx6f into the two would give about 115 ps of slew at SS against the 60 ps
# limit (design review, L1).
set gate_buffers {1 BUFx6f_ASAP7_75t_L 2 BUFx12f_ASAP7_75t_L}
set gates [register_file_gates]
set block [ord::get_db_block]
set count 0
dict for {name iterms} $gates {
  incr count
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  set gated [[$gate findITerm GCLK] getNet]
  set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
  set x [mean_of $xs]
  set y [mean_of $ys]
  # Placement puts a gate by its enable's logic, up to 120 um from its macro (engine 3's context read gate
  # in the first placed run), where the gated clock's wire then took a repair buffer and left the pin 107 ps
  # off its intent. The gate moves beside its pins; the enable has hundreds of ps to spare, the clock none.
  set dbu [$block getDbUnitsPerMicron]
  $gate setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  set cell [dict get $gate_buffers [llength $iterms]]
  set buffer [insert_buffer -buffer_cell $cell -net [$gated getName] \
    -location [list $x $y] -buffer_name rf_gate_buf$count -net_name rf_gate_net$count]
  set_dont_touch $buffer
  # No repair may buffer the gated clock's two short wires.
  $gated setDoNotTouch 1
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
}
detailed_placement
puts "cts: [dict size $gates] register file clock gates taken off clk_core, each with a buffer to its pins"

set detached 0
foreach iterm [register_file_clock_iterms] {
  if {[dict size $gates] > 0 && [register_file_gate $iterm] ne ""} {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr detached
  }
}
puts "cts: $detached register file clock pins taken off clk_core"

# TRUNK
if {$::env(TOP_CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
