# Routing of a functional ECO: only the nets that the edit stage changed
# are routed, every other net held as it is, then antennas, fillers and the
# final database with its timing and taps on the extracted wires.  ECO 1
# keeps its own copy of this stage (eco1_route.tcl), frozen with its release.
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl
set eco $::env(ECO_NAME)

set changed [split [string trim [read [open $::env(ECO_NETS)]]] \n]
set top_layer $::env(ECO_TOP_LAYER)

# Nets whose M1 and M2 wires cross the added cells are routed again too,
# since the router cannot reach pins under wires that it must keep
# (scripts/eco_blocking.py).
set blocking [split [string trim [read [open $::env(ECO_BLOCKING)]]] \n]
foreach name $blocking {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$::eco: no net $name"
  }
  if {[$net getWire] ne "NULL" && ![info exists ::env(ECO_KEEP_ACCESS_WIRES)]} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed [lsort -unique [concat $changed $blocking]]
puts "$::eco: [llength $changed] nets to route, [llength $blocking] of them only for access, M2 to $top_layer"

# Every net but the changed ones is marked special while the routers run,
# so that they route the changed nets around the wires of the rest and move
# none of them.  The held tree's nets are special already.
proc route_changed {names drc_report} {
  hold_tree_wires 1
  set hidden [hide_others $names]
  set_routing_layers -signal M2-$::top_layer
  global_route
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::top_layer
  show_again $hidden
  hold_tree_wires 0
  set_routing_layers -signal M2-M7 -clock M4-M7
  set unrouted {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "$::eco: [llength $unrouted] changed nets left without wires: [lrange $unrouted 0 9]"
  }
}

route_changed $changed $level_dir/${stage}_drc.rpt

# Antennas
# A diode goes beside each pin that breaks the rule, and the nets that got
# one are routed again, until none is left.
foreach round {1 2 3} {
  set violations [check_antennas]
  puts "$::eco: antenna round $round, $violations nets break the rule"
  if {$violations == 0} break
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas
  detailed_placement
  set again {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [dict get $before $name]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend again [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  route_changed [lsort -unique $again] $level_dir/${stage}_drc_$round.rpt
}
if {[check_antennas] != 0} {
  error "$::eco: antenna violations left after three rounds"
}

# Second round
# The routed nets of the ECO are extracted, the rest keeps sign-off's
# parasitics, and a setup or hold miss that the first round's placement
# estimates hid is repaired on the ECO's own cells and nets alone, then
# routed again.  Without a miss the round is left out, and the slew and
# load limits are sign-off's electrical check.
source $::env(PNR_HOOK_REPAIR)
set start_cells [split [string trim [read [open $::env(ECO_START_CELLS)]]] \n]
proc pins_of_nets {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      format "%s/%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/${stage}_round1.spef
read_spef $level_dir/${stage}_round1.spef
set list $level_dir/${stage}_routed_nets.txt
set out [open $list w]
puts $out [join $changed \n]
close $out
foreach {corner variable} {slow START_SPEF_SLOW fast START_SPEF_FAST} {
  exec python3 scripts/spef_without.py $::env($variable) $list $level_dir/${stage}_start_$corner.spef >@ stdout
  read_spef -corner $corner $level_dir/${stage}_start_$corner.spef
}
set setup_round1 [worst_slack -max]
set hold_round1 [worst_slack -min]
puts "$::eco: round 1 routed, setup $setup_round1 ps at SS, hold $hold_round1 ps at FF"
report_check_types -max_slew -max_capacitance -violators

set again {}
if {$setup_round1 < 0 || $hold_round1 < 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[lsearch -sorted -exact $changed [$net getName]] < 0} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set touched {}
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touched $inst
    }
  }
  set before [pins_of_nets]
  write_def $level_dir/${stage}_round1.def
  repair_design
  repair_timing -setup
  unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin 0
  set_dont_use [get_lib_cells {*/HB*}]
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $touched {
    $inst setDoNotTouch 0
  }
  set after [pins_of_nets]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend again $name
    }
  }
} else {
  puts "$::eco: no setup or hold miss after round 1, no second round"
}
puts "$::eco: second round changed [llength $again] nets"
if {[llength $again]} {
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set unlocked {}
  foreach name $again {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $start_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        lappend unlocked $inst
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose

  # Every net of a cell that the legalizer could move is routed again, and
  # so is every net over a new, moved or resized cell.
  foreach inst $unlocked {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend again [$net getName]
      }
    }
  }
  set again [lsort -unique $again]
  set out [open $level_dir/${stage}_second_nets.txt w]
  puts $out [join $again \n]
  close $out
  write_def $level_dir/${stage}_round2.def
  exec python3 scripts/eco_blocking.py --start $level_dir/${stage}_round1.def --def $level_dir/${stage}_round2.def \
    --lef {*}$::env(CELL_LEFS) $::env(MACRO_LEF) {*}$::env(EXTRA_LEFS) --skip $level_dir/${stage}_second_nets.txt \
    --out $level_dir/${stage}_second_blocking.txt >@ stdout
  set second_blocking [split [string trim [read [open $level_dir/${stage}_second_blocking.txt]]] \n]
  set again [lsort -unique [concat $again $second_blocking]]
  set again [lsearch -all -inline -not -exact $again {}]
  foreach name $again {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && !([info exists ::env(ECO_KEEP_ACCESS_WIRES)] && [lsearch -exact $second_blocking $name] >= 0)} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_changed [lsort $again] $level_dir/${stage}_drc_second.rpt
  if {[check_antennas] != 0} {
    error "$::eco: antenna violations after the second round"
  }
}

# Fillers and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
source $::env(PNR_HOOK_FINISH)

write_def $level_dir/final.def
write_db $level_dir/final.odb
write_verilog $level_dir/final.v
save_stage

extract_stage final
keep_htree_rules
write_tap_report $level_dir/${stage}_taps.txt
report_clock_latency -clock clk
report_stage slow
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
