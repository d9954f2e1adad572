# Top power grid: rails for the top's rows, M6 and M7 straps that join each
# slice's M5 straps, and an M8 and M9 mesh for power only
source flow/common.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# The top is fed from 16 um bumps on a 50 um grid for each rail.  A row of
# bumps runs along the spine's middle, where the top's own logic draws most,
# and the VSS bumps sit 25 um east of the VDD bumps in each row.  The plan
# goes to a file of sources for the drop analysis and sign-off.
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_boxes [lmap inst [find_blocks agu_slice] {$inst getBBox}]
set spine_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {
  expr {[$box yMax] < [$die yMax] / 2 ? [microns [$box yMax]] : 0}
}]]
set spine_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {
  expr {[$box yMin] > [$die yMax] / 2 ? [microns [$box yMin]] : 1e9}
}]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set bump_pitch 50.0
set bump_size 16.0
set first_row [expr {fmod($spine_middle, $bump_pitch)}]
set first_column 10.0
set bumps [dict create VDD {} VSS {}]
for {set y $first_row} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
  for {set x $first_column} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    dict lappend bumps VDD [list $x $y]
    if {$x + $bump_pitch / 2 + $bump_size / 2 <= [microns [$die xMax]]} {
      dict lappend bumps VSS [list [expr {$x + $bump_pitch / 2}] $y]
    }
  }
}
foreach net {VDD VSS} volts {0.63 0.0} {
  set channel [open $level_dir/bumps_$net.csv w]
  foreach point [dict get $bumps $net] {
    puts $channel [format "%.3f,%.3f,%.1f,%.2f" {*}$point $bump_size $volts]
  }
  close $channel
}

# The same plan for sign-off, as feed points on the M9 straps under each
# bump.  A point feeds a square of the strap's width, so each of the two
# straps under a bump gets ten points, 1.6 um apart, over the pad's 16 um.
set channel [open $level_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $bumps $net] {
    lassign $point x y
    foreach side {-3.2 3.2} {
      for {set step 0} {$step < 10} {incr step} {
        set along [expr {-7.2 + 1.6 * $step}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $side}] [expr {$y + $along}]]
      }
    }
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
puts "pdn: [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps, rows from $first_row um"

# Straps
# The top's own rows reach M6 by M5 straps outside the slices, as in a
# slice.  The level table's and the router's arithmetic in the spine draws
# up to six times the spine's mean at the tool's default activity.  With
# M5 every 2.7 um and M7 every 10.8 um the rails there dropped 2.0% on the
# layout tool's analysis at placement; M5 every 1.35 um and M7 every 5.4 um
# bring that to 1.4%.  Denser M6 and M7 and wider M5 dropped less still,
# but crowded the H-tree off its straight runs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.825
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7

# M8 runs along the bump rows and midway between them, with four more
# pairs over the spine; M9 runs under the bump columns, two straps of a net
# under each bump.
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 \
  -offset [expr {fmod($first_row, 25.0) - 2.1 - $core_y}]
foreach from {-10.4 -5.2} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 15.6 -number_of_straps 2 \
    -offset [expr {$spine_middle + $from - 2.1 - $core_y}]
}
foreach net {VDD VSS} shift {0.0 25.0} {
  foreach side {-3.2 3.2} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [expr {$first_column + $shift + $side - $core_x}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitches keep V6 and V8 arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the M6 straps that cross them land on their M5 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells agu_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

# Power over the slices
# Sign-off draws each slice's current along the slice's middle row, so it
# reaches that row through M7 and the slice's own M5 straps, which carry
# most of the drop.  Two more M8 pairs between each two of the grid's
# pairs over a slice row feed every M7 strap there each 8.3 um instead of
# 25.  The pairs lie over the slice rows alone, between the grid's own
# pairs, so they are drawn by query once the grid stands.
proc strap_spans {net layer width vertical} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical && [$box getDX] == [dbu $width] && [$box getDY] > [dbu 100]} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {!$vertical && [$box getDY] == [dbu $width] && [$box getDX] > [dbu 100]} {
        lappend found [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
  }
  return $found
}

proc find_via {pattern} {
  foreach via [$::block getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  error "pdn: no via like $pattern in the grid"
}

set vias [dict create M7 [find_via via7_8_544_1600_*] M9 [find_via via8_9_1600_1600_*]]
set widths {M7 0.544 M9 1.6}
set nets [lmap name {VDD VSS} {$block findNet $name}]
foreach net $nets {
  foreach layer {M7 M9} {
    dict set crossings [$net getName] $layer [strap_spans $net $layer [dict get $widths $layer] 1]
  }
}

set pair_middles [lsort -integer -unique [lmap span [strap_spans [lindex $nets 0] M8 1.6 0] {
  expr {[lindex $span 0] + [dbu 2.1]}
}]]

set rows {}
foreach inst [find_blocks agu_slice] {
  set box [$inst getBBox]
  dict lappend rows [list [$box yMin] [$box yMax]] [$box xMin] [$box xMax]
}

set added 0
dict for {span edges} $rows {
  lassign $span low high
  set left [tcl::mathfunc::min {*}$edges]
  set right [tcl::mathfunc::max {*}$edges]
  foreach lower [lrange $pair_middles 0 end-1] upper [lrange $pair_middles 1 end] {
    if {$upper - $lower != [dbu 25.0]} {
      continue
    }
    foreach third {1 2} {
      set middle [expr {$lower + $third * ($upper - $lower) / 3}]
      if {$middle - [dbu 2.1] < $low || $middle + [dbu 2.1] > $high} {
        continue
      }
      foreach net $nets bottom [list [dbu -2.1] [dbu 0.5]] {
        set wire [odb::dbSWire_create $net ROUTED]
        set strap_low [expr {$middle + $bottom}]
        odb::dbSBox_create $wire [$tech findLayer M8] $left $strap_low $right [expr {$strap_low + [dbu 1.6]}] STRIPE
        set center [expr {$strap_low + [dbu 0.8]}]
        foreach layer {M7 M9} {
          foreach strap [dict get $crossings [$net getName] $layer] {
            lassign $strap x strap_bottom strap_top
            if {$x > $left && $x < $right && $strap_bottom < $center && $strap_top > $center} {
              odb::dbSBox_create $wire [dict get $vias $layer] $x $center STRIPE
            }
          }
        }
      }
      incr added
    }
  }
}
puts "pdn: $added M8 pairs added over the slices"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
