# Tap report of the top's clock H-tree: the clock's arrival at the end of
# each tap net, at the slow and the fast corner, and the spread of the taps
# against the limit.  The tap nets are found by their prefix, htree_tap_.

set tap_spread_limit 20.0
set tap_insertion_limit 350.0

# Latest rising arrival of clk at a pin in one scene, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 2 $pin
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
      return $late
    }
  }
  error "tap report: no rising arrival of clk at $pin in $scene"
}

# Tap nets, each with the pin where it ends: a slice's clock pin, or the
# latest load of a top tap
proc tap_nets {} {
  set taps {}
  foreach net [$::block getNets] {
    if {[string match htree_tap_* [$net getName]]} {
      lappend taps [list [$net getName] $net]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $taps] {lindex $pair 1}]
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tap report: [$net getName] has no driver"
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Writes the report to a file and returns the spread at the slow corner.
proc write_tap_report {file} {
  set rows {}
  set spreads {}
  foreach scene {slow fast} {
    dict set spreads $scene [list 1e9 -1e9]
  }
  foreach net [tap_nets] {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      iterm_pin_name $iterm
    }]
    set row [list [$net getName] [llength $loads]]
    foreach scene {slow fast} {
      set latest -1e9
      set latest_pin ""
      foreach pin $loads {
        set arrival [clock_arrival $pin $scene]
        if {$arrival > $latest} {
          set latest $arrival
          set latest_pin $pin
        }
      }
      lappend row $latest
      lassign [dict get $spreads $scene] low high
      dict set spreads $scene [list [expr {min($low, $latest)}] [expr {max($high, $latest)}]]
    }
    lappend row $latest_pin
    lappend rows $row
  }
  if {![llength $rows]} {
    error "tap report: no tap nets"
  }

  set report [open $file w]
  puts $report [format "%-24s %6s %9s %9s  %s" tap loads "SS ps" "FF ps" "latest load"]
  foreach row $rows {
    lassign $row name loads slow fast pin
    puts $report [format "%-24s %6d %9.1f %9.1f  %s" $name $loads $slow $fast $pin]
  }
  puts $report ""
  set verdict PASS
  foreach scene {slow fast} {
    lassign [dict get $spreads $scene] low high
    set spread [expr {$high - $low}]
    set mark [expr {$spread <= $::tap_spread_limit ? "pass" : "FAIL"}]
    if {$mark eq "FAIL"} {
      set verdict FAIL
    }
    puts $report [format "%-4s %s spread %6.1f ps against %.0f; latest tap %6.1f ps" \
      $mark $scene $spread $::tap_spread_limit $high]
  }
  lassign [dict get $spreads slow] low high
  set mark [expr {$high <= $::tap_insertion_limit ? "pass" : "FAIL"}]
  if {$mark eq "FAIL"} {
    set verdict FAIL
  }
  puts $report [format "%-4s insertion from the pin to the latest tap at SS %6.1f ps against %.0f" \
    $mark $high $::tap_insertion_limit]
  puts $report "$verdict  taps"
  close $report
  puts "tap report [file tail $file]: $verdict"
  return [expr {$high - $low}]
}

# Sizes each tap's buffer so that its arrival at the slow and the fast
# corner comes closest to that of the latest tap at its fastest size.
proc balance_taps {cells} {
  set db [ord::get_db]
  set trials {}
  set target_slow -1e9
  set target_fast -1e9
  foreach net [tap_nets] {
    set driver [[tap_driver $net] getInst]
    set end [tap_end $net]
    set fastest_slow 1e9
    set fastest_fast 1e9
    foreach cell $cells {
      $driver swapMaster [$db findMaster $cell]
      set slow [clock_arrival $end slow]
      set fast [clock_arrival $end fast]
      dict set trials [$net getName] $cell [list $slow $fast]
      set fastest_slow [expr {min($fastest_slow, $slow)}]
      set fastest_fast [expr {min($fastest_fast, $fast)}]
    }
    set target_slow [expr {max($target_slow, $fastest_slow)}]
    set target_fast [expr {max($target_fast, $fastest_fast)}]
  }
  foreach net [tap_nets] {
    set best ""
    set best_error 1e9
    dict for {cell arrivals} [dict get $trials [$net getName]] {
      lassign $arrivals slow fast
      set error [expr {abs($slow - $target_slow) + abs($fast - $target_fast)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    [[tap_driver $net] getInst] swapMaster [$db findMaster $best]
    puts [format "tap %s: %s" [$net getName] $best]
  }
}

# The latest load of a tap net at the slow corner
proc tap_end {net} {
  set latest -1e9
  set latest_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [iterm_pin_name $iterm]
    set arrival [clock_arrival $pin slow]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return $latest_pin
}
