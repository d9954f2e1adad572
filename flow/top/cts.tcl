# Top clock trees: the top's registers under the four top taps of the
# H-tree, balanced to the slices' own insertion, then cfg_clk
source flow/common.tcl
source scripts/tap_report.tcl
source flow/top/clock_procs.tcl
source flow/route_procs.tcl

set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}

keep_htree_rules

# Trees
# The tree builder works only below the top taps' roots, behind the clock
# gates that they drive, and on cfg_clk; the H-tree above stays as built.
# The gated trees come first: a tree balances its gates' branches only
# when these already stand.
set top_trees [nets_matching top_tree_*_clock]
set gated {}
foreach name $top_trees {
  foreach iterm [[$block findNet $name] getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend gated [[$output getNet] getName]
    }
  }
}
set cfg_net [[[$block findBTerm cfg_clk] getNet] getName]
puts "cts: [llength $top_trees] top trees, [llength $gated] gated nets, $cfg_net"
clock_tree_synthesis -clk_nets $gated -buf_list $tree_cells
clock_tree_synthesis -clk_nets [concat $top_trees $cfg_net] -buf_list $tree_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance to the slices
# The slices' own insertion, tap to register, is their mean register
# arrival, which the slice's views stage writes beside each Liberty view.
# Port budgets at both levels count from the mean arrival, so the top's
# registers aim at the same figure.  The Liberty's latest register lies
# about 40 ps later, and aiming at it left the top's registers that much
# behind the slices'.
proc slice_insertion {lib} {
  set channel [open [string map {.lib _clock.txt} $lib]]
  set value [string trim [read $channel]]
  close $channel
  return $value
}
set aims [dict create slow [slice_insertion [lindex $::env(EXTRA_SLOW_LIBS) 0]] \
  fast [slice_insertion [lindex $::env(EXTRA_FAST_LIBS) 0]]]
puts [format "cts: slice insertion %.1f ps at SS, %.1f ps at FF" [dict get $aims slow] [dict get $aims fast]]

proc mean_register_arrival {net scene} {
  set total 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set total [expr {$total + [clock_arrival [iterm_pin_name $iterm] $scene]}]
        incr count
        continue
      }
      foreach output {GCLK Y} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# A tree's mean arrival from its tap, less the slices' insertion, at a corner
proc tree_gap {name tap scene} {
  set tap_arrival [clock_arrival $tap $scene]
  return [expr {[mean_register_arrival [$::block findNet $name] $scene] - $tap_arrival - [dict get $::aims $scene]}]
}

proc tree_error {name tap} {
  return [expr {abs([tree_gap $name $tap slow]) + abs([tree_gap $name $tap fast])}]
}

proc tree_root {name} {
  foreach iterm [[$::block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Delay buffers go in ahead of the tree's root, one at a time while the
# slow corner gains by it, and the first of them then takes the size that
# comes closest at both corners.  The tree's own root keeps its size.
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Takes a delay buffer out again: its loads go back to its input net.
proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

foreach name $top_trees {
  set root [tree_root $name]
  set tap [iterm_pin_name [tap_driver [[$root findITerm A] getNet]]]
  set added 0
  while {[tree_gap $name $tap slow] < 0} {
    set before [tree_gap $name $tap slow]
    lassign [$root getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$root getName]/A] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_delay -net_name ${name}_delayed]
    set previous $root
    set root [$block findInst [get_name $buffer]]
    incr added
    if {abs([tree_gap $name $tap slow]) > abs($before)} {
      remove_delay $root
      set root $previous
      incr added -1
      break
    }
  }
  set best [[$root getMaster] getName]
  if {$added} {
    set best_error 1e9
    foreach cell $delay_cells {
      $root swapMaster [[ord::get_db] findMaster $cell]
      set error [tree_error $name $tap]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $root swapMaster [[ord::get_db] findMaster $best]
  }
  puts [format "cts: %s: %d delay buffers, first cell %s, %+.1f ps at SS and %+.1f ps at FF from the slices" \
    $name $added $best [tree_gap $name $tap slow] [tree_gap $name $tap fast]]
}
detailed_placement

# Chains again, by clock leaf
# Stitched at placement by place alone, nearly every hop of the top's
# chains crossed between leaves or gated branches and took a hold buffer
# (6,845 of 13,616 hold chains in top run 12 ended on an SI pin).
source flow/scan_procs.tcl
set middle [expr {[microns [[$block getDieArea] yMax]] / 2}]
set domains [dict create clk {} cfg_clk {}]
foreach inst [scan_flops] {
  dict lappend domains [clock_port $inst] $inst
}
foreach {clock chain} {clk 8 cfg_clk 9} {
  set flops [leaf_order [dict get $domains $clock] $middle]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "cts: chain $chain of [llength $flops] flops restitched by clock leaf"
}
puts "cts: [remove_idle_buffers] idle buffers removed"

# Constraints again, now that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK_SDC)
estimate_parasitics -placement

# Repair after the tree
# Hold takes the delay cells, which the flow bars elsewhere, since the scan
# chain's hops and the port paths need 20 to 40 ps each; setup then wins
# back what hold took.
source $::env(PNR_HOOK_REPAIR)
repair_timing -setup
repair_hold
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
balance_taps $tap_cells
legalize_tree
write_tap_report $level_dir/${stage}_taps.txt
report_clock_latency -clock clk
report_clock_latency -clock cfg_clk
source flow/report_procs.tcl
report_stage slow

save_stage
