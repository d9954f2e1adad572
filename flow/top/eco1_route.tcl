# ECO 1, routing: only the nets that the edit stage changed are routed,
# every other net held as it is, then antennas, fillers and the final
# database with its timing and taps on the extracted wires
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl

set changed [split [string trim [read [open $::env(ECO_NETS)]]] \n]
set top_layer $::env(ECO_TOP_LAYER)
puts "eco1: [llength $changed] nets to route, M2 to $top_layer"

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
  set unrouted {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] changed nets left without wires: [lrange $unrouted 0 9]"
  }
}

route_changed $changed $level_dir/${stage}_drc.rpt

# Antennas
# A diode goes beside each pin that breaks the rule, and the nets that got
# one are routed again, until none is left.
foreach round {1 2 3} {
  set violations [check_antennas]
  puts "eco1: antenna round $round, $violations nets break the rule"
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
  error "eco1: antenna violations left after three rounds"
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
