# Slice clock tree, then setup and hold repair on the tree's latencies
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source $::env(PNR_HOOK_REPAIR)

set_routing_layers -signal M2-M5 -clock M4-M5

# The platform prices clock wires at 51 ohm/um; the tree runs on M4 and M5,
# whose wires have about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the four macros a tree of their own, clocked
# well before the registers.  We take them off the clock while the tree is
# built and hang each on the register tree after.
set srams [find_blocks fakeram7_64x256]
foreach inst $srams {
  [$inst findITerm clk] disconnect
}

# Tree
# LVT buffers all through, from the clock pin at the middle of the south
# edge.  PNR_CTS_OPTIONS holds the layout tool's own options for the tree:
# a 50 ps slew aim at the registers takes about 10 ps off the insertion
# delay of the libraries' aim (38 ps), for 4 ps more skew.
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers {*}$::env(PNR_CTS_OPTIONS)

# Leaf buffers: those that drive register clock pins, clock gates aside
proc leaf_buffers {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks && $driver ne "" && [ungated $driver]} {
      lappend found $driver
    }
  }
  return $found
}

# Whether a clock buffer is reached from the clock pin through buffers alone
proc ungated {inst} {
  while {[[$inst getMaster] getName] in $::clock_buffers || [[$inst getMaster] getName] eq $::root_buffer} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

# Each SRAM gets a buffer of its own beside its clock pin, so that its
# 25 fF pin slows no leaf.  Hung on a leaf's feed net, the pins came 30 to
# 40 ps after the registers (slice run 15), so the buffer is tried on that
# net and on the two levels above it, and keeps the one that brings the pin
# nearest the registers' mean arrival at SS without passing it by more than
# 5 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set registers_mean [expr {$total / $count}]
puts [format "clock: registers' mean arrival %.1f ps at SS over %d clock pins" $registers_mean $count]

set leaves [leaf_buffers]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] ok lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  $pin connect $feed

  # Beside the pin, just outside the halo that keeps rows off the pin edge
  set halo [expr {[$inst getOrient] eq "MY" ? 6.5 : -6.5}]
  set edge [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$inst getName]/clk] \
    -location [list [expr {[microns $edge] + $halo}] [microns $y]] \
    -buffer_name ${name}_clkbuf -net_name ${name}_clk
  [$pin getNet] setSigType CLOCK
  set input ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
    }
  }

  # Feed nets from the leaf's level up
  set feeds {}
  set net $feed
  while {[llength $feeds] < 3} {
    lappend feeds $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set chosen ""
  foreach net $feeds {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "clock: %s/clk on %s arrives at %.1f ps" [$inst getName] [$net getName] $arrival]
    if {$chosen eq ""} {
      set better 1
    } elseif {$arrival > $registers_mean + 5.0} {
      set better [expr {$arrival < $chosen_arrival}]
    } else {
      set better [expr {$chosen_arrival > $registers_mean + 5.0
                        || abs($arrival - $registers_mean) < abs($chosen_arrival - $registers_mean)}]
    }
    if {$better} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  $input disconnect
  $input connect $chosen
  puts [format "clock: %s/clk fed from %s, %.1f ps against the registers' %.1f" [$inst getName] [$chosen getName] \
    $chosen_arrival $registers_mean]
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK_SDC)

estimate_parasitics -placement
report_clock_skew

# Slew, load and setup
repair_design
repair_timing -setup

# Hold
# Inputs from the ports and into the SRAMs need 30 to 50 ps each.
repair_hold

# Setup once more, for what hold repair took
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage slow
report_worst_slack -min
save_stage
