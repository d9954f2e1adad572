# A functional ECO on a routed top: the patched RTL's changed cones copied
# in, the new flops clocked and stitched, the changed nets repaired on
# sign-off's parasitics, and the new cells placed with every start cell
# locked.  The next stage routes what changed.  ECO 1 keeps its own copy
# of this stage (eco1_edit.tcl), frozen with its release.
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source $::env(PNR_HOOK_REPAIR)

set db [ord::get_db]
set eco $::env(ECO_NAME)

# Timing of the start on sign-off's parasitics
read_spef -corner slow $::env(START_SPEF_SLOW)
read_spef -corner fast $::env(START_SPEF_FAST)

# Paths into the registers of the units that the ECO changes
proc report_eco_units {when} {
  set file $::level_dir/${::stage}_units_$when.rpt
  set out [open $file w]
  foreach pattern $::env(ECO_UNITS) {
    set cells [lmap cell [get_cells $pattern] {
      if {![string match SDFH* [get_property $cell ref_name]]} continue
      set cell
    }]
    if {![llength $cells]} {
      error "$::eco: no registers match $pattern"
    }
    foreach {delay scene} {max slow min fast} {
      puts $out "# $pattern, paths into its registers, [expr {$delay eq "max" ? "setup at SS" : "hold at FF"}]"
      close $out
      report_checks -path_delay $delay -scenes $scene -to $cells -group_path_count 8 -format end >> $file
      set out [open $file a]
    }
  }
  close $out
}

set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
puts "$::eco: start on sign-off's parasitics, setup $before_setup ps at SS, hold $before_hold ps at FF"
report_eco_units before

# Start cells and nets
# The net of every pin is noted before the edits, so that the nets whose
# pins change are known for routing.
set start_insts {}
set start_dont_touch {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    lappend start_dont_touch [$inst getName]
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# Fillers
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "$::eco: $fillers fillers removed"

# Edits
# The patch comes from the patched netlist, with the start's own nets
# taken wherever one computes the same function (scripts/eco_cones.py).
set new_flops {}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "$::eco: no net $name"
  }
  return $net
}
# The start's names keep the netlist's escaped brackets, and new flops are
# named so too, or the DEF would write their brackets as bus bits.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "$::eco: no instance $name"
  }
  return $inst
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "$::eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}
proc eco_flop {name master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "$::eco: $name is a $master, which has no scan twin"
  }
  odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] [escaped $name]
  lappend ::new_flops [escaped $name]
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco: no pin $inst/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

# A removed flop leaves its chain joined around it.
proc eco_remove_flop {name} {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  odb::dbInst_destroy $inst
}
proc eco_remove {name} {
  odb::dbInst_destroy [find_inst $name]
}
source $::env(ECO_PATCH)
puts "$::eco: [llength $new_flops] flops added"

# Nets that the edits left without pins go
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr emptied
}
puts "$::eco: $emptied nets without pins removed"

# First places
# Each new cell starts at the mean place of the placed cells that it
# shares nets with; a few rounds let cells of a copied cone follow each
# other.
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  set inst
}]
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        if {[[$other_inst getMaster] isBlock]} continue
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "$::eco: [$inst getName] has no placed neighbour"
  }
}

# Clock and scan of the new flops
# Each flop takes the clock leaf of the nearest flop of its own unit on
# the top's ungated trees (ECO_LEAVES), four new flops a leaf at most, and
# follows that flop in its chain, with its scan enable, so that the hop
# shares the leaf.  A unit is in one clock domain, so the chains keep to
# their domains.
set leaf_added {}
set hooks {}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc leaf_of_top_tree {net} {
  foreach pattern $::env(ECO_LEAVES) {
    if {[string match $pattern $net]} {
      return 1
    }
  }
  return 0
}
# A unit that the patch adds whole (a new synchronizer, say) takes the
# leaves of the unit around it.
proc nearest_on_leaf {flop unit} {
  set best ""
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $::start_insts $inst_name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string first "$unit." $inst_name] != 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![leaf_of_top_tree [$clock getName]]} continue
    if {[dict exists $::leaf_added [$clock getName]] && [dict get $::leaf_added [$clock getName]] >= 4} continue
    set next ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst $next]
    }
  }
  return $best
}
foreach name $new_flops {
  set flop [find_inst $name]
  set unit [string range $name 0 [expr {[string last . $name] - 1}]]
  set best [nearest_on_leaf $flop $unit]
  while {$best eq "" && [string last . $unit] > 0} {
    set unit [string range $unit 0 [expr {[string last . $unit] - 1}]]
    set best [nearest_on_leaf $flop $unit]
  }
  if {$best eq ""} {
    error "$::eco: no leaf of $unit takes $name"
  }
  lassign $best gap neighbour next
  set clock [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$flop findITerm SI] connect [[$neighbour findITerm QN] getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  dict incr leaf_added [$clock getName]
  puts [format "$::eco: %s on %s after %s, %.1f um away" $name [$clock getName] [$neighbour getName] [microns $gap]]
}
dict for {leaf count} $leaf_added {
  puts "$::eco: leaf $leaf takes $count new flops, [llength [[find_net $leaf] getITerms]] pins"
}

# Legal places before repair, start cells locked
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name]} {
      $inst setPlacementStatus [dict get $::start_insts $name]
    }
  }
}
# Keep-outs
# The new cells stay off the M1 and M2 wires of the start's nets near them
# (ECO_KEEPOUT, from the start's DEF), so that no net must be routed again
# only for the router to reach a new cell's pins.  A clock net routed again
# so moved a leaf's arrival by 5 ps.
set keepouts {}
if {[info exists ::env(ECO_KEEPOUT)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set near {}
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend near [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set in [open $::env(ECO_KEEPOUT)]
  while {[gets $in line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach area $near {
      if {[lindex $box 0] < [lindex $area 2] && [lindex $box 2] > [lindex $area 0]
          && [lindex $box 1] < [lindex $area 3] && [lindex $box 3] > [lindex $area 1]} {
        lappend keepouts [odb::dbBlockage_create $block {*}$box]
        break
      }
    }
  }
  close $in
  puts "$::eco: [llength $keepouts] keep-outs over low-layer wires near the new cells"
}

lock_start
detailed_placement
unlock_start

# Nets that are new or whose pins changed
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# Sign-off's parasitics without the changed nets, whose wires are gone
proc read_start_parasitics {changed} {
  set list $::level_dir/${::stage}_estimated_nets.txt
  set out [open $list w]
  puts $out [join $changed \n]
  close $out
  foreach {corner variable} {slow START_SPEF_SLOW fast START_SPEF_FAST} {
    set kept $::level_dir/${::stage}_start_$corner.spef
    exec python3 scripts/spef_without.py $::env($variable) $list $kept >@ stdout
    read_spef -corner $corner $kept
  }
}

# Repair of the changed nets
# Every start cell, and every start net whose pins did not change, is
# dont_touch while the repairs run, so that they work on the new cells and
# the changed nets alone.  The unchanged nets keep sign-off's parasitics,
# and the others take placement estimates.  Hold is repaired
# without the flow's margin, which the start itself does not keep on this
# reading (release 1.2 reads 1 to 2 ps here and 10 ps in sign-off).
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
read_start_parasitics [changed_nets]
puts "$::eco: before repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells {*/HB*}]
repair_timing -setup
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [lsearch -exact $start_dont_touch [$inst getName]] < 0} {
    $inst setDoNotTouch 0
  }
}
lock_start
detailed_placement
unlock_start
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Nets to route: every net that is new or whose pins changed, with the
# wires of the changed ones removed
set changed [changed_nets]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $level_dir/${stage}_nets.txt w]
puts $out [join $changed \n]
close $out
set out [open $level_dir/${stage}_start_cells.txt w]
puts $out [join [lsort [dict keys $start_insts]] \n]
close $out

set added [llength [lmap inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  set inst
}]]
set kept 0
foreach name [dict keys $start_insts] {
  if {[$block findInst $name] ne "NULL"} {
    incr kept
  }
}
puts "$::eco: $added cells added, [expr {[dict size $start_insts] - $fillers - $kept}] start cells removed, [llength $changed] nets to route"
puts "$::eco: after the edits on sign-off's parasitics and placement estimates, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
report_eco_units after_edit

write_verilog $level_dir/${stage}.v
save_stage
