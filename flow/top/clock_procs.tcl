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
# them must be as wide as the metal.  The estimates see a rule only if it
# was made in the same session, so each stage makes its own copy.  Nets
# that the tree stage routed keep the rule they were routed with.
proc keep_htree_rules {} {
  set ::htree_layers M6-M7
  set ::htree_nets [concat clk [nets_matching htree_*]]
  source $::env(PNR_HOOK_HTREE)
  set rule htree_rule_$::stage
  if {[$::block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width {M6:M7 *2} -spacing {M6:M7 *2}
  }
  foreach name [lrange $::htree_nets 1 end] {
    set net [$::block findNet $name]
    if {[$net isDoNotTouch] && [$net getWire] ne "NULL"} continue
    assign_ndr -ndr $rule -net $name
  }
}

# Nets of the tree that the tree stage routes and holds: the clock pin's
# net and every net from the trunk down to the column buffers.  The nets
# that reach the taps stay with the router, since the taps are sized
# again once the top is routed.
proc fixed_tree_nets {} {
  set fixed {}
  foreach name [concat clk [nets_matching htree_*]] {
    set net [$::block findNet $name]
    if {[string match htree_tap_* $name]} continue
    set to_tap 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match htree_tap_* [[$iterm getInst] getName]]} {
        set to_tap 1
      }
    }
    if {!$to_tap} {
      lappend fixed $name
    }
  }
  return $fixed
}

# Every other signal net is marked special for a while, which the routers
# and the extraction leave alone, so that the given nets of the tree are
# routed and extracted with nothing in the way but the grid and the nets
# already held.
proc hide_others {names} {
  set hidden {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $names [$net getName]] >= 0} continue
    if {[$net isDoNotTouch] && [$net getWire] ne "NULL"} continue
    $net setSpecial
    lappend hidden $net
  }
  return $hidden
}

proc show_again {hidden} {
  foreach net $hidden {
    $net clearSpecial
  }
}

# Routes the given nets of the tree alone and holds them.  Held nets and
# the cells on them are dont_touch, and the routers then load their wires
# as they are (top run 25).
proc route_tree_alone {names} {
  set hidden [hide_others $names]
  global_route
  detailed_route -output_drc $::level_dir/${::stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  show_again $hidden
  set cells {}
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "htree: $name was not routed"
    }
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  set_dont_touch [get_nets $names]
  set_dont_touch [get_cells [lsort -unique $cells]]
}

# Held nets are marked special around each global and detailed route, so
# that the routers leave their wires exactly as they are.  dont_touch
# alone let the detailed router move them to make way, up to 25 jogs on
# the root's net beside the router's logic (top run 25).
proc hold_tree_wires {on} {
  foreach net [$::block getNets] {
    if {![$net isDoNotTouch] || [$net getWire] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {$on} {
      $net setSpecial
    } else {
      $net clearSpecial
    }
  }
}

# Parasitics of the held nets while the rest has only global routes: the
# held nets' own extraction from the tree stage
proc held_tree_parasitics {} {
  estimate_parasitics -global_routing
  read_spef $::level_dir/htree.spef
}

# Segments of a routed net, as {layer x0 y0 x1 y1} in database units, and
# its count of vias
proc wire_segments {name} {
  set segments {}
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$::block findNet $name] getWire]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $last] && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $segments $vias]
}

# Straight runs of the held nets on M6 and M7, as {layer horizontal
# along_low along_high across} in database units
proc held_runs {names} {
  set runs {}
  foreach name $names {
    foreach segment [lindex [wire_segments $name] 0] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni {M6 M7}} continue
      if {$y0 == $y1} {
        lappend runs [list $layer 1 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0]
      } elseif {$x0 == $x1} {
        lappend runs [list $layer 0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $x0]
      }
    }
  }
  return $runs
}

# Keep-outs beside the held runs
# Signal wires routed later on the next tracks beside the tree put up to
# 30 fF of coupling on the root's net and made the taps 58 ps later than
# the tree stage had read them (top run 25).  The two tracks on each side
# of every held run longer than 2 um are blocked on its layer until the
# finish stage, each by a strip of the least width: a wider keep-out
# counts as wide metal, whose spacing the held wire next to it breaks.
# The strips stop short of the run's ends and of every other held run.
proc guard_held_runs {names} {
  set pitch [dbu 0.064]
  set half_width [dbu 0.016]
  set clearance [dbu 0.2]
  set runs [held_runs $names]
  set blocked 0
  foreach run $runs {
    lassign $run layer horizontal low high across
    if {$high - $low < [dbu 2.0]} continue
    foreach offset [list $pitch [expr {2 * $pitch}] [expr {-$pitch}] [expr {-2 * $pitch}]] {
      set track [expr {$across + $offset}]
      set pieces [list [list [expr {$low + $clearance}] [expr {$high - $clearance}]]]
      foreach other $runs {
        lassign $other other_layer other_horizontal other_low other_high other_across
        if {$other_layer ne $layer || $other eq $run} continue
        if {$other_horizontal == $horizontal} {
          if {abs($other_across - $track) >= $pitch} continue
          set cut_low [expr {$other_low - $clearance}]
          set cut_high [expr {$other_high + $clearance}]
        } else {
          if {$other_high + $clearance <= $track || $other_low - $clearance >= $track} continue
          set cut_low [expr {$other_across - $clearance}]
          set cut_high [expr {$other_across + $clearance}]
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece piece_low piece_high
          if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
            lappend kept $piece
            continue
          }
          if {$cut_low > $piece_low} {
            lappend kept [list $piece_low $cut_low]
          }
          if {$cut_high < $piece_high} {
            lappend kept [list $cut_high $piece_high]
          }
        }
        set pieces $kept
      }
      set tech_layer [$::tech findLayer $layer]
      foreach piece $pieces {
        lassign $piece piece_low piece_high
        if {$piece_high - $piece_low < [dbu 1.0]} continue
        if {$horizontal} {
          odb::dbObstruction_create $::block $tech_layer $piece_low [expr {$track - $half_width}] \
            $piece_high [expr {$track + $half_width}]
        } else {
          odb::dbObstruction_create $::block $tech_layer [expr {$track - $half_width}] $piece_low \
            [expr {$track + $half_width}] $piece_high
        }
        incr blocked
      }
    }
  }
  puts "htree: $blocked keep-outs beside the held runs"
}

# The keep-outs go before the final database, on M6 and M7 alone
proc remove_held_guards {} {
  set removed 0
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "finish: $removed keep-outs beside the held tree removed"
}

# Wire of a held net by layer, and its vias, for the log
proc report_tree_wires {names} {
  foreach name $names {
    lassign [wire_segments $name] segments vias
    set lengths {}
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set text [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [microns $length]}] ", "]
    puts "htree: $name held, $text, $vias vias"
  }
}

# A tap that balance_taps made larger can overlap its neighbours: the taps
# are legalized once more and then stay put again.  The rest of the tree
# is held with its wires.
proc legalize_tree {} {
  set taps [lmap inst [$::block getInsts] {
    if {![string match htree_tap_* [$inst getName]]} continue
    set inst
  }]
  foreach inst $taps {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $taps {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# The tree parts at its root into a west and an east half, whose held
# routes differ in their jogs and in what runs beside them.  The taps' own
# sizes may not make that up, so the last buffer of each half's run is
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
  set trials {}
  foreach west_cell $cells {
    $west swapMaster [$db findMaster $west_cell]
    foreach east_cell $cells {
      $east swapMaster [$db findMaster $east_cell]
      set spread 0.0
      foreach scene {slow fast} {
        set arrivals [lmap pin $ends {clock_arrival $pin $scene}]
        set spread [expr {$spread + [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$scene eq "slow"} {
          set latest [tcl::mathfunc::max {*}$arrivals]
        }
      }
      lappend trials [list $west_cell $east_cell $spread $latest]
    }
  }

  # Of the pairs within 2 ps of the least spread, the one with the earliest
  # latest tap, since the taps' own sizes take up what is left
  set least [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 2}]]
  set best {}
  foreach trial $trials {
    if {[lindex $trial 2] <= $least + 2.0 && ($best eq "" || [lindex $trial 3] < [lindex $best 3])} {
      set best $trial
    }
  }
  lassign $best west_cell east_cell spread latest
  $west swapMaster [$db findMaster $west_cell]
  $east swapMaster [$db findMaster $east_cell]
  puts [format "halves: %s %s, %s %s, spread %.1f ps at SS and FF together, latest tap %.1f ps at SS" \
    [$west getName] $west_cell [$east getName] $east_cell $spread $latest]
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
