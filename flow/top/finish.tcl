# Top finish: power straps over the slices, fillers, checks, the final
# database and netlist, then timing and taps on the extracted wires
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl

# Power over the slices
# Sign-off draws each slice's current along the slice's middle row, so it
# reaches that row through M7 and the slice's own M5 straps, which carry
# most of the drop.  Two more M8 pairs between each two of the grid's
# pairs over a slice row feed every M7 strap there each 8.3 um instead of
# 25.  Signals stop at M7, so the pairs and their vias go in after
# routing: made with the grid, they moved the tree's routing, and its
# latest tap came 18 ps later.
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
  error "finish: no via like $pattern in the grid"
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
puts "finish: $added M8 pairs added over the slices"

# Fillers
# Every gap in the rows gets a filler, which the deck asks for.  The
# fillers draw only the rails, which the grid already has, so they go in
# after routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
puts "finish: [check_antennas] antenna violations"
source $::env(PNR_HOOK_FINISH)

# The final database, DEF and netlist, before extraction drops the
# router's patches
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
