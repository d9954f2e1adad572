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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
