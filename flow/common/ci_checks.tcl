# CI CHECKS

proc ::ci_unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  if {![regexp {unconstrained endpoint} $report summary]} {
    return {}
  }
  set faults {}
  foreach line [split $report \n] {
    if {[string match "  *" $line]} {
      lappend faults "endpoint [string trim $line]"
    }
  }
  if {[llength $faults] == 0} {
    set faults [list [string trim $report]]
  }
  return $faults
}

# A constraint that matches nothing shows as an empty query while the constraint file is read again.
# Reading it twice leaves the same constraints, and later steps read their own copy.
proc ::ci_unmatched_constraints {sdc_file} {
  set ::ci_empty_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks all_registers}
  foreach query $queries {
    rename ::$query ::ci_original_$query
    proc ::$query {args} [format {
      set result [::ci_original_%1$s {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        set frame [info frame -1]
        set where ""
        if {[dict exists $frame line]} {
          set where " at line [dict get $frame line]"
        }
        lappend ::ci_empty_queries "%1$s $args matches nothing$where"
      }
      return $result
    } $query]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::ci_original_$query ::$query
  }
  set faults $::ci_empty_queries
  if {$failed} {
    lappend faults "reading $sdc_file failed: $message"
  }
  return $faults
}

proc ::ci_illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return $faults
}

proc ::ci_unconnected_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {[incr unconnected] <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply net [$net getName] is not connected: $message"
    }
  }
  return $faults
}

proc ::ci_run_checks {sdc_file} {
  set total 0
  foreach {label faults} [list \
      "unconstrained endpoints" [ci_unconstrained_endpoints] \
      "constraints that match nothing" [ci_unmatched_constraints $sdc_file] \
      "illegal macros" [ci_illegal_macros] \
      "unconnected supplies" [ci_unconnected_supplies]] {
    if {[llength $faults] == 0} {
      puts "ci: $label: none"
      continue
    }
    puts "ci: $label: [llength $faults]"
    foreach fault [lrange $faults 0 49] {
      puts "ci:   $fault"
    }
    incr total [llength $faults]
  }
  return $total
}
