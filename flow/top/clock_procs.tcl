# The H-tree's nets, found by name, the rules that they keep, and the
# sizes that its taps choose from

set tap_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc nets_matching {pattern} {
  set found {}
  foreach net [$::block getNets] {
    if {[string match $pattern [$net getName]]} {
      lappend found [$net getName]
    }
  }
  return [lsort -dictionary $found]
}

# The tree's nets keep to M6 and M7 under a rule of twice the width and
# spacing.  The estimates take the width, 65 ps less insertion at SS, but
# the router draws such wires at the least width, since the cuts under
# them must be as wide as the metal: the routed tree is about 100 ps
# slower than estimated before routing, alike on every branch.  The
# estimates see a rule only if it was made in the same session, so each
# stage makes its own copy.
proc keep_htree_rules {} {
  set ::htree_layers M6-M7
  set ::htree_nets [concat clk [nets_matching htree_*]]
  source $::env(PNR_HOOK_HTREE)
  set rule htree_rule_$::stage
  if {[$::block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width {M6:M7 *2} -spacing {M6:M7 *2}
  }
  foreach net [lrange $::htree_nets 1 end] {
    assign_ndr -ndr $rule -net $net
  }
}

# A tap that balance_taps made larger can overlap its neighbours: the
# tree's cells are legalized once more and then stay put again.
proc legalize_tree {} {
  set tree [lmap inst [$::block getInsts] {
    if {![string match htree_* [$inst getName]]} continue
    set inst
  }]
  foreach inst $tree {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $tree {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# The tree parts at its root into a west and an east half.  A detour on one
# half's routed run can leave its taps further from the other half's than
# the taps' own sizes make up, so the last buffer of each half's run is
# sized first, for the least spread of all taps at both corners.
proc balance_halves {cells} {
  set db [ord::get_db]
  set ends [lmap net [tap_nets] {tap_end $net}]
  set halves {}
  foreach side {west east} {
    set names [lsort -dictionary [lmap inst [$::block getInsts] {
      if {![string match htree_${side}_* [$inst getName]]} continue
      $inst getName
    }]]
    lappend halves [$::block findInst [lindex $names end]]
  }
  lassign $halves west east
  set best {}
  set best_spread 1e9
  foreach west_cell $cells {
    $west swapMaster [$db findMaster $west_cell]
    foreach east_cell $cells {
      $east swapMaster [$db findMaster $east_cell]
      set spread 0.0
      foreach scene {slow fast} {
        set arrivals [lmap pin $ends {clock_arrival $pin $scene}]
        set spread [expr {$spread + [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      }
      if {$spread < $best_spread} {
        set best [list $west_cell $east_cell]
        set best_spread $spread
      }
    }
  }
  $west swapMaster [$db findMaster [lindex $best 0]]
  $east swapMaster [$db findMaster [lindex $best 1]]
  puts [format "halves: %s %s, %s %s, spread %.1f ps at SS and FF together" \
    [$west getName] [lindex $best 0] [$east getName] [lindex $best 1] $best_spread]
}

# Buffers of the scan enable's tree, found from its port through buffers
proc scan_enable_buffers {} {
  set found {}
  set pending [list [[$::block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
