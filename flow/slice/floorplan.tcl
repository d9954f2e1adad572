# Slice floorplan: outline from the netlist, macros, rows, taps and pins
source flow/common.tcl

# Outline
# Fixed at RTL freeze from the frozen netlist: its placed cells, with the scan
# swap and the placement's repair buffers, and the four macros at 53%
# utilization.  The plan derives the figures.
set utilization 0.53
set placed_cells 5156.0
lassign [cell_areas] cells macros
set core_side [expr {sqrt(($placed_cells + $macros) / $utilization)}]

# The core's width is a whole number of 0.432 um (sites and M5 tracks), its
# height of 2.16 um (rows and M4 tracks).  The margin keeps the pins clear of
# rows and straps.
set core_width [expr {0.432 * round($core_side / 0.432)}]
set core_height [expr {2.16 * round($core_side / 2.16)}]
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, netlist cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cells $macros]

# Macros
# Sector k = {y[1], x[4]} of a line lies in macro k.  The column follows x[4]
# (west 0, east 1) and the row follows y[1] (north 0, south 1), so sectors 0
# and 1, which every one-row level and most footprints need, sit in the
# north row next to the return and output pins.  Pins are on the macro's
# west edge: the east column stays R0 and the west column is mirrored (MY),
# so that both face the logic between them.
set core_lx $margin_x
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set macro_gap 0.96
set sram_masters [find_blocks fakeram7_64x256]
foreach inst $sram_masters {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set sector [lsearch $sram_masters $inst]
  set column [expr {$sector & 1}]
  set row [expr {$sector >> 1}]

  # Lower edge on a multiple of the M4 pitch puts every pin on a track.
  set y [expr {$core_uy - ($row + 1) * $height - $row * $macro_gap}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  if {$column == 0} {
    set x $core_lx
    set orientation MY
  } else {
    set x [expr {0.048 * floor(($core_ux - $width) / 0.048 + 1e-6)}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro $sector: [$inst getName] at $x $y $orientation"
}

# Rows and taps
# Rows stop 6 um short of the macros' pin edges, which leaves the router a
# channel to reach 521 pins at the M4 pitch, and 2 um above and below them.
set halo_x 6.0
set halo_y 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
# North: reads, returns and sector output between the macro columns.  South:
# the clock at the edge's centre, the strip bus beside it, then reset, scan
# and error.  West and east: the ring, near the south edge.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Spreads ports evenly from one point to another along an edge, on the
# layer's tracks (pitch 0.048 um from 0.012 um on M4 and M5).
proc spread_pins {ports edge from to layer} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set die [$::block getDieArea]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set sram_width [microns [[[lindex $sram_masters 0] getMaster] getWidth]]
set inner_west [expr {$core_lx + $sram_width + $halo_x}]
set inner_east [expr {$core_ux - $sram_width - $halo_x}]
set north_span [expr {$inner_east - $inner_west}]
set returns [ports_matching {ret_valid ret_ready ret_data*}]
set reads [ports_matching {rd_valid rd_ready rd_data*}]
set sectors [ports_matching {sec_valid sec_ready sec_data*}]
set north_count [expr {[llength $returns] + [llength $reads] + [llength $sectors]}]
set pitch [expr {$north_span / $north_count}]
set from $inner_west
foreach group [list $returns $reads $sectors] {
  set to [expr {$from + $pitch * ([llength $group] - 1)}]
  spread_pins $group north $from $to M5
  set from [expr {$to + $pitch}]
}

set middle [expr {($core_lx + $core_ux) / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] 0] \
  -force_to_die_boundary
set strip [ports_matching {strip_valid strip_ready strip_data*}]
set half [expr {[llength $strip] / 2}]
set strip_pitch 0.192
spread_pins [lrange $strip 0 $half-1] south [expr {$middle - 2.0 - $strip_pitch * ($half - 1)}] [expr {$middle - 2.0}] M5
spread_pins [lrange $strip $half end] south [expr {$middle + 2.0}] [expr {$middle + 2.0 + $strip_pitch * ([llength $strip] - $half - 1)}] M5
set control [ports_matching {rst_n scan_en scan_in scan_out err}]
set from [expr {$middle + 2.0 + $strip_pitch * ([llength $strip] - $half) + 2.0}]
spread_pins $control south $from [expr {$from + 1.0 * ([llength $control] - 1)}] M5

set ring_in [ports_matching {ring_in_valid ring_in_ready ring_in_data*}]
set ring_out [ports_matching {ring_out_valid ring_out_ready ring_out_data*}]
set ring_from [expr {$margin_y + 4.0}]
set ring_pitch 0.192
spread_pins $ring_in west $ring_from [expr {$ring_from + $ring_pitch * ([llength $ring_in] - 1)}] M4
spread_pins $ring_out east $ring_from [expr {$ring_from + $ring_pitch * ([llength $ring_out] - 1)}] M4

# Utilization of the netlist before the scan swap, and of the placed cells
# that the outline is sized for
lassign [cell_areas] cells macros
puts [format "utilization: %.1f%% now, %.1f%% with the placed cells" \
  [expr {100 * ($cells + $macros) / [core_area]}] [expr {100 * ($placed_cells + $macros) / [core_area]}]]

save_stage
