# Top clock H-tree: from the clock pin at the northeast corner down the east
# margin, west along the spine to the centre, then three balanced levels to
# one tap for each slice and one for the top's registers at each column
source flow/common.tcl
source scripts/tap_report.tcl
source flow/top/clock_procs.tcl

set buffer_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L
set column_cell BUFx12f_ASAP7_75t_L

# Longest wire between two buffers of the tree
set max_span 220.0

# Geometry
# The slices' clock pins sit at the centre of their inner edges, so the
# pins of a column's two slices face each other across the spine.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {[microns [$die yMax]] / 2}]
set columns {}
set spine_low 0.0
set spine_high [microns [$die yMax]]
set slices_east 0.0
foreach inst [find_blocks agu_slice] {
  # A column is keyed by the slices' common centre line: the rotated row's
  # pin lies a track off the other's where the pin can't sit on the middle.
  set box [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set outline [$inst getBBox]
  set key [expr {round([microns [expr {([$outline xMin] + [$outline xMax]) / 2}]])}]
  dict lappend columns $key $inst
  dict lappend pin_xs $key $x
  if {[microns [$outline yMin]] > $die_middle} {
    set spine_high [expr {min($spine_high, [microns [$outline yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [microns [$outline yMax]])}]
  }
  set slices_east [expr {max($slices_east, [microns [$outline xMax]])}]
}
if {[dict size $columns] != 4} {
  error "htree: slices stand in [dict size $columns] columns, not 4"
}
set column_keys [lsort -integer [dict keys $columns]]
set column_x [lmap key $column_keys {
  set xs [dict get $pin_xs $key]
  expr {([lindex $xs 0] + [lindex $xs end]) / 2}
}]
set spine_y [expr {($spine_low + $spine_high) / 2}]
set trunk_x [expr {($slices_east + [microns [$core xMax]]) / 2}]
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set entry_y [expr {[microns [$core yMax]] - 2.0}]
puts [format "htree: spine %.2f to %.2f um, trunk at x %.2f, root at %.2f %.2f, columns %s" \
  $spine_low $spine_high $trunk_x $root_x $spine_y $column_x]

# Sinks
# Every load of the clock port moves to a tap: the slices' pins to their
# own taps, the top's registers and clock gates to the tap of the nearest
# column.
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
foreach iterm $sinks {
  $iterm disconnect
}

# Buffers and nets of the tree
# Each buffer's output net is named after it with _clock added: netlist
# readers refuse a cell and a net of the same name.
proc tree_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set site_x [expr {0.054 * round($x / 0.054)}]
  $inst setLocation [dbu $site_x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::tree_buffers $inst
  return $output
}
set tree_buffers {}

# Points every at most max_span along a straight run, the run's end included
proc run_points {from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $::max_span - 1e-6)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / $count}]
    lappend points [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
  }
  return $points
}

# Trunk
# The first buffer stands in the corner next to the pin.  The trunk's
# buffers then divide its L-shaped run down the margin and along the spine
# evenly, the last being the root at the centre.
set net [tree_buffer htree_trunk_0 $buffer_cell $trunk_x $entry_y $clock_net]
set vertical [expr {$entry_y - $spine_y}]
set horizontal [expr {$trunk_x - $root_x}]
set length [expr {$vertical + $horizontal}]
set count [expr {int(ceil($length / $max_span - 1e-6))}]
for {set i 1} {$i <= $count} {incr i} {
  set along [expr {$length * $i / $count}]
  if {$along <= $vertical} {
    set point [list $trunk_x [expr {$entry_y - $along}]]
  } else {
    set point [list [expr {$trunk_x - ($along - $vertical)}] $spine_y]
  }
  set name [expr {$i == $count ? "htree_root" : "htree_trunk_$i"}]
  set master [expr {$i == $count ? $root_cell : $buffer_cell}]
  set net [tree_buffer $name $master {*}$point $net]
}
set root_net $net

# Level 1: root to the column pairs
set pair_nets {}
foreach x $pair_x side {west east} {
  set net $root_net
  set index 0
  foreach point [run_points $root_x $spine_y $x $spine_y] {
    set net [tree_buffer htree_${side}_$index $buffer_cell {*}$point $net]
    incr index
  }
  lappend pair_nets $net
}

# Level 2: column pairs to the columns
set column_nets {}
foreach x $column_x {
  set pair [expr {$x < $root_x ? 0 : 1}]
  set column [lsearch $column_x $x]
  set net [lindex $pair_nets $pair]
  set index 0
  foreach point [run_points [lindex $pair_x $pair] $spine_y $x $spine_y] {
    set net [tree_buffer htree_column${column}_$index $column_cell {*}$point $net]
    incr index
  }
  lappend column_nets $net
}

# Level 3: taps
# Each column buffer drives three taps at the column point: the two slices'
# pins straight above and below it, and the root of the top's own tree for
# the registers nearby.  A tap's buffer is sized later, by its arrival.
set top_roots {}
foreach key $column_keys x $column_x net $column_nets {
  set column [lsearch $column_keys $key]
  foreach inst [dict get $columns $key] {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set y [expr {[microns [$box yMin]] > $spine_y ? $spine_y + 2.0 : $spine_y - 2.0}]
    set tap [tree_buffer htree_tap_[$inst getName] $column_cell $x $y $net]
    $pin connect $tap
  }
  set tap [tree_buffer htree_tap_top$column $column_cell [expr {$x + 3.0}] $spine_y $net]
  dict set top_roots $column [tree_buffer top_tree_$column $column_cell [expr {$x + 6.0}] $spine_y $tap]
}

# Top registers
# A register goes to the tree of the nearest column, with two exceptions.
# The router's registers share one tree, so that its long paths keep their
# clock in common down to that tree's root and lose less to the derates;
# each spine register goes to the tree of its own slice's column.  A clock
# gate whose registers fall to more than one tree is copied, one copy for
# each tree's share of 16 registers or more, so that no gated tree spans
# the spine; smaller shares stay with the largest.  Each gate stands in
# the middle of its registers.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_column {x} {
  set nearest 0
  foreach column_point $::column_x {
    if {abs($x - $column_point) < abs($x - [lindex $::column_x $nearest])} {
      set nearest [lsearch $::column_x $column_point]
    }
  }
  return $nearest
}

set slice_columns {}
foreach key $column_keys {
  foreach inst [dict get $columns $key] {
    dict set slice_columns [$inst getName] [lsearch $column_keys $key]
  }
}
set router_xs {}
foreach inst [$block getInsts] {
  if {[string match u_router.* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend router_xs [lindex [centre $inst] 0]
  }
}
set router_column [nearest_column [expr {[tcl::mathop::+ {*}$router_xs] / [llength $router_xs]}]]
puts "htree: the router's [llength $router_xs] registers go to top tree $router_column"

proc register_column {inst} {
  set name [$inst getName]
  if {[regexp {^u_spine(\d+)\.} $name -> index] && [dict exists $::slice_columns u_slice$index]} {
    return [dict get $::slice_columns u_slice$index]
  }
  if {[string match u_router.* $name]} {
    return $::router_column
  }
  return [nearest_column [lindex [centre $inst] 0]]
}

set copies 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    $iterm connect [dict get $top_roots [register_column $inst]]
    continue
  }

  set shares {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isOutputSignal]} {
      dict lappend shares [register_column [$load getInst]] $load
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {column loads} $shares {list $column [llength $loads]}]]] 0]
  dict for {column loads} $shares {
    if {$column != $largest && [llength $loads] < 16} {
      dict lappend shares $largest {*}$loads
      dict unset shares $column
    }
  }
  set first 1
  dict for {column loads} $shares {
    set points [lmap load $loads {centre [$load getInst]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_column$column"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[$output getNet] getName]_column$column"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    $gate setLocation [dbu [expr {0.054 * round($x / 0.054)}]] [dbu $y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $top_roots $column]
  }
}
puts "htree: $copies clock gates copied"
dict for {column net} $top_roots {
  puts "htree: top tree $column clocks [expr {[llength [$net getITerms]] - 1}] pins"
}
global_connect

# Legal places for the tree's cells, which then stay put
detailed_placement
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}
check_placement

# Routing layers and rule of the tree's nets
keep_htree_rules

# Held routes
# The trunk, the root and the halves are routed now, alone on M6 and M7,
# and held, so that the grid, the routing of the rest and the ECOs leave
# them in place.  Routed with the rest, they moved with every change of
# the grid (top run 21).
set fixed [fixed_tree_nets]
route_tree_alone $fixed

# Halves and taps
# The held nets are extracted and the rest estimated.  A half's last
# buffer that takes another size has its two nets routed again.
set_propagated_clock [all_clocks]
proc tree_parasitics {} {
  set hidden [hide_others $::fixed]
  source $::env(PNR_HOOK_TREE_EXTRACT)
  write_spef -nets [get_nets $::fixed] $::level_dir/htree.spef
  show_again $hidden
  estimate_parasitics -placement
  read_spef $::level_dir/htree.spef
}
tree_parasitics
set halves {}
foreach inst [$block getInsts] {
  if {[regexp {^htree_(west|east)_\d+$} [$inst getName]]} {
    dict set halves [$inst getName] [[$inst getMaster] getName]
  }
}
unset_dont_touch [get_cells [dict keys $halves]]
balance_halves $tap_cells
set_dont_touch [get_cells [dict keys $halves]]
set changed {}
set resized {}
dict for {name cell} $halves {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $cell} {
    lappend resized $inst
    foreach pin {A Y} {
      lappend changed [[[$inst findITerm $pin] getNet] getName]
    }
  }
}
if {[llength $changed]} {
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $resized {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  set changed [lsort -unique $changed]
  unset_dont_touch [get_nets $changed]
  foreach name $changed {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  route_tree_alone $changed
  tree_parasitics
}
report_tree_wires $fixed
guard_held_runs $fixed

balance_taps $tap_cells
legalize_tree
write_tap_report $level_dir/${stage}_taps.txt
report_clock_latency -clock clk

save_stage
