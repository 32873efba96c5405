set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report [file join $::env(REPORT_DIR) scan_shift_$level.txt]
file mkdir $out_dir $::env(REPORT_DIR)
file delete -force $report

proc fail {text} {
  puts "scan_shift: FAIL $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}
set report_channel [open $report w]

# CHAIN FILES
# Each chain is a line "chain N CLOCK scan_in[N] scan_out[N] LENGTH", followed by its flops in shift order.
proc read_chains {file} {
  if {![file exists $file]} {
    fail "no chain file $file"
  }
  set chains [dict create]
  set chain ""
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+)$} $line -> chain clock length]} {
      dict set chains $chain [dict create clock $clock length $length flops {}]
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
      dict with chains $chain {
        lappend flops $flop
      }
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  close $channel
  if {[dict size $chains] == 0} {
    fail "no chain in $file"
  }
  dict for {chain fields} $chains {
    if {[llength [dict get $fields flops]] != [dict get $fields length]} {
      fail "chain $chain of $file lists [llength [dict get $fields flops]] flops and gives length [dict get $fields length]"
    }
  }
  return $chains
}

# Chains of the level, then each partition copy's chains on the top's ports.
set chains [read_chains $::env(CHAIN_FILE)]
if {[info exists ::env(PARTITIONS)]} {
  foreach {instance first file} $::env(PARTITIONS) {
    dict for {chain fields} [read_chains $file] {
      dict set fields partition $instance
      dict set chains [expr {$first + $chain}] $fields
    }
  }
}

# NETLIST
set netlists $::env(NETLISTS)
foreach file $netlists {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no netlist $file"
  }
}
set channel [open [lindex $netlists 0] r]
set top_text [read $channel]
close $channel
if {[info exists ::env(CHECK_MUTATE)]} {
  source $::env(CHECK_MUTATE)
}
set top_netlist [file join $out_dir [file tail [lindex $netlists 0]]]
set channel [open $top_netlist w]
puts -nonewline $channel $top_text
close $channel

# PORTS OF THE LEVEL
if {![regexp "module $level\\s*\\(" $top_text]} {
  fail "[lindex $netlists 0] holds no module $level"
}
set header_end [string first ");" $top_text [string first "module $level" $top_text]]
set body [string range $top_text $header_end [string first "endmodule" $top_text $header_end]]
set ports {}
foreach line [split $body \n] {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
}
if {[llength $ports] == 0} {
  fail "no ports read from the netlist of $level"
}
set scan_width 0
foreach port $ports {
  lassign $port direction range name
  if {$name eq "scan_in" && [regexp {\[(\d+):0\]} $range -> msb]} {
    set scan_width [expr {$msb + 1}]
  }
}
dict for {chain fields} $chains {
  if {$chain >= $scan_width} {
    fail "chain $chain has no scan port on $level ($scan_width scan ports)"
  }
}

# CLOCK GATE MODELS
# The cell models made from Liberty leave out the integrated clock gates, so each one that the netlist uses
# gets its latch and AND here.
set gates [lsort -unique [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} [join [lmap file $netlists {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set text
}]]]]
set gate_models [file join $out_dir clock_gates.v]
set channel [open $gate_models w]
foreach gate $gates {
  puts $channel "module $gate (output GCLK, input ENA, input SE, input CLK);"
  puts $channel "  reg enable;"
  puts $channel "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable;"
  puts $channel "endmodule"
}
close $channel

# BENCH
# Every clock runs at the shift rate with scan_en high, the resets released and the other inputs low. Each
# chain takes its own pseudo-random bits; a bit shifted in before edge k must leave scan_out after edge
# k + LENGTH - 1, inverted once for each flop, since every scan flop drives its next stage from QN.
set margin 300
set longest 0
dict for {chain fields} $chains {
  set longest [expr {max($longest, [dict get $fields length])}]
}
set cycles [expr {$longest + $margin}]
set bench [file join $out_dir scan_shift_tb.sv]
set channel [open $bench w]
puts $channel "`timescale 1ns/1ps"
puts $channel "module scan_shift_tb;"
puts $channel "  localparam int CYCLES = $cycles;"
set connections {}
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input"} {
    if {[string match clk_* $name]} {
      puts $channel "  logic $name = 1'b0;"
      puts $channel "  always #5 $name = ~$name;"
    } elseif {[string match rst_* $name]} {
      puts $channel "  logic $range $name = '1;"
    } elseif {$name eq "scan_en"} {
      puts $channel "  logic scan_en = 1'b1;"
    } elseif {$name eq "scan_in"} {
      puts $channel "  logic $range scan_in = '0;"
    } else {
      puts $channel "  logic $range $name = '0;"
    }
  } else {
    puts $channel "  wire $range $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $channel "  $level dut ([join $connections {, }]);"
puts $channel "  bit shifted \[$scan_width\]\[CYCLES\];"
puts $channel "  bit seen \[$scan_width\]\[CYCLES\];"
puts $channel "  int unsigned state \[$scan_width\];"
puts $channel "  initial begin"
puts $channel "    for (int chain = 0; chain < $scan_width; chain++) state\[chain\] = 32'h9E3779B9 * (chain + 1);"
puts $channel "    for (int cycle = 0; cycle < CYCLES; cycle++) begin"
puts $channel "      for (int chain = 0; chain < $scan_width; chain++) begin"
puts $channel "        state\[chain\] ^= state\[chain\] << 13;"
puts $channel "        state\[chain\] ^= state\[chain\] >> 17;"
puts $channel "        state\[chain\] ^= state\[chain\] << 5;"
puts $channel "        shifted\[chain\]\[cycle\] = state\[chain\]\[7\];"
puts $channel "        scan_in\[chain\] = state\[chain\]\[7\];"
puts $channel "      end"
puts $channel "      @(posedge clk_core);"
puts $channel "      @(negedge clk_core);"
puts $channel "      for (int chain = 0; chain < $scan_width; chain++) seen\[chain\]\[cycle\] = scan_out\[chain\];"
puts $channel "    end"
dict for {chain fields} $chains {
  set length [dict get $fields length]
  set inverted [expr {$length % 2}]
  puts $channel "    begin"
  puts $channel "      int errors = 0;"
  puts $channel "      int first = -1;"
  puts $channel "      int found = -1;"
  puts $channel "      for (int cycle = $length - 1; cycle < CYCLES; cycle++) begin"
  puts $channel "        if (seen\[$chain\]\[cycle\] != (shifted\[$chain\]\[cycle - $length + 1\] ^ 1'b$inverted)) begin"
  puts $channel "          errors++;"
  puts $channel "          if (first < 0) first = cycle;"
  puts $channel "        end"
  puts $channel "      end"
  puts $channel "      if (errors != 0) begin"
  puts $channel "        for (int delay = 1; delay < CYCLES - $margin / 2 && found < 0; delay++) begin"
  puts $channel "          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin"
  puts $channel "            int misses;"
  puts $channel "            misses = 0;"
  puts $channel "            for (int cycle = delay - 1; cycle < CYCLES; cycle++)"
  puts $channel "              if (seen\[$chain\]\[cycle\] != (shifted\[$chain\]\[cycle - delay + 1\] ^ polarity\[0\])) misses++;"
  puts $channel "            if (misses == 0) found = polarity * 100000 + delay;"
  puts $channel "          end"
  puts $channel "        end"
  puts $channel "      end"
  puts $channel "      \$display(\"SCAN chain $chain length $length errors %0d first_error_cycle %0d arrival %0d\", errors, first, found);"
  puts $channel "    end"
}
puts $channel "    \$display(\"SCAN done\");"
puts $channel "    \$finish;"
puts $channel "  end"
puts $channel "endmodule"
close $channel

# SIMULATION
set files [concat $::env(MODELS) [list $gate_models $top_netlist] [lrange $netlists 1 end] [list $bench]]
set log [file join $out_dir sim.log]
set status [catch {exec {*}$::env(SIM_CMD) $out_dir scan_shift_tb {*}$files > $log 2>@1} message]
if {$status} {
  fail "the simulation did not run to its end: $message (see $log)"
}
set channel [open $log r]
set text [read $channel]
close $channel
if {![regexp {SCAN done} $text]} {
  fail "the simulation printed no result (see $log)"
}

# VERDICT
set failed 0
set results [regexp -all -inline -line {^SCAN chain (\d+) length (\d+) errors (\d+) first_error_cycle (-?\d+) arrival (-?\d+)$} $text]
if {[llength $results] / 6 != [dict size $chains]} {
  fail "[expr {[llength $results] / 6}] chain results for [dict size $chains] chains (see $log)"
}
foreach {line chain length errors first arrival} $results {
  set where [expr {[dict exists $chains $chain partition] ? " through [dict get $chains $chain partition]" : ""}]
  if {$errors == 0} {
    puts $report_channel "PASS chain $chain$where: $length flops, the pattern arrives after $length edges"
    continue
  }
  incr failed
  if {$arrival < 0} {
    set seen "no shifted copy of the pattern at scan_out\[$chain\]"
  } else {
    set polarity [expr {$arrival >= 100000 ? "inverted" : "not inverted"}]
    set seen "the pattern arrives after [expr {$arrival % 100000}] edges, $polarity"
  }
  puts $report_channel "FAIL chain $chain$where: $length flops in the chain file, $errors wrong bits from edge $first, $seen"
  puts "scan_shift: FAIL chain $chain$where: $length flops in the chain file, $seen"
}
puts $report_channel "FIGURE scan_chains [dict size $chains]"
puts $report_channel "FIGURE scan_chains_failed $failed"
puts $report_channel "FIGURE scan_flops [tcl::mathop::+ {*}[lmap chain [dict keys $chains] {dict get $chains $chain length}]]"
close $report_channel
if {$failed > 0} {
  puts "scan_shift: FAIL $failed of [dict size $chains] chains of $level, see $report"
  exit 1
}
puts "scan_shift: PASS [dict size $chains] chains of $level"
