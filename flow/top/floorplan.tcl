# Top floorplan: two rows of four slices around the spine, pins over the
# slices' own pins, rows for the spine and the port buffers
source flow/common.tcl

set slices [find_blocks agu_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Outline
# Between the die's north and south edges and the slices' outer edges lie
# 20 rows (5.4 um) for the port buffers.  The spine holds the top's own
# logic; the channels between slices in a row stay free of cells.  The east
# margin is wider for the clock's trunk from the northeast corner.
set edge_rows 5.4

# The spine is 14 rows high.  At 9.5 rows the router's stretch had more
# nets than tracks once the hold buffers were in, and the routed top kept
# 2,914 violations after its ECO.
set spine 30.24
set channel 8.0
set west_margin 6.048
set east_margin 12.096
set die_width [expr {$west_margin + 4 * $slice_width + 3 * $channel + $east_margin}]
set die_height [expr {2 * $edge_rows + 2 * $slice_height + $spine}]
set die_width [expr {0.432 * ceil($die_width / 0.432)}]
set die_height [expr {2.16 * ceil($die_height / 2.16)}]
# As in the slice, the core stops short of the die edge, so that no strap
# runs up to a pin.
set margin_x 0.864
set margin_y 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# Slices
# Slices 0 to 3 run west to east in the north row (R0), their outer edge
# north.  Slices 4 to 7 run east to west in the south row, turned by 180
# degrees so that their outer edge faces south and the ring folds at the
# east and west ends.
set index 0
foreach inst $slices {
  if {$index < 4} {
    set column $index
    set y [expr {$die_height - $edge_rows - $slice_height}]
    set orientation R0
  } else {
    set column [expr {7 - $index}]
    set y $edge_rows
    set orientation R180
  }
  # A slice's pins lie 0.012 um past the M4 and M5 track grid of 0.048 um
  # in its own frame.  Turned by 180 degrees, its origin must sit half a
  # pitch off that grid for the pins to stay on the top's tracks.
  set shift [expr {$orientation eq "R180" ? 0.024 : 0.0}]
  set x [expr {$west_margin + $column * ($slice_width + $channel)}]
  set x [expr {0.048 * round(($x - $shift) / 0.048) + $shift}]
  set y [expr {0.048 * round(($y - $shift) / 0.048) + $shift}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "slice $index: [$inst getName] at $x $y $orientation"
  incr index
}

# Rows stop 1 um above and below the slices.  Beside them the rows stop
# half a channel and more away, so that no row is left in a channel.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2 + 0.5}] -halo_width_y 1.0

# Pins
# A slice's read, return and output pins go on the die edge straight over
# its own pins, north for the north row and south for the south row.
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rd|ret|sec)_} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set edge_y [expr {[microns [$box yMin]] > $die_height / 2 ? $die_height : 0}]
    place_pin -pin_name $port -layer M5 -location [list $x $edge_y] -force_to_die_boundary
  }
}

# West edge: requests, register port, resets, scan and cfg_clk, in the
# spine's span, on M4 and M6 in turn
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
set west [ports_matching {req_valid req_ready req_data* reg_* cfg_clk cfg_rst_n rst_n scan_en scan_in* scan_out*}]
set spine_bottom [expr {$edge_rows + $slice_height}]
set spine_middle [expr {$spine_bottom + $spine / 2}]
set pitch 0.096
set from [expr {$spine_middle - $pitch * ([llength $west] - 1) / 4}]
set index 0
foreach port $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$from + $pitch * ($index / 2)}]
  set y [expr {$layer eq "M4" ? 0.012 + 0.048 * round(($y - 0.012) / 0.048) : 0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# The clock enters at the northeast corner.
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width - 1.0}] $die_height] -force_to_die_boundary

save_stage
