# SCAN PROCEDURES
# Hooks are sourced inside a procedure, so these procedures are defined in the global namespace.

proc ::plain_name {name} {
  return [string map {\\ ""} $name]
}

proc ::read_scan_exclusions {file} {
  set prefixes {}
  if {$file eq "" || ![file exists $file]} {
    return $prefixes
  }
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend prefixes $line
    }
  }
  close $channel
  return $prefixes
}

proc ::in_synchronizer {inst prefixes} {
  set name [plain_name [$inst getName]]
  foreach prefix $prefixes {
    if {[string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0} {
      return 1
    }
  }
  return 0
}

proc ::is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The clock port that drives a register, traced back through buffers, inverters and clock gates.
proc ::clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc ::find_or_make_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}
