# Stage summary: cell counts, utilization and timing at one corner
proc report_stage {corner} {
  set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 logic 0]
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr flavours $flavour
    }
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } else {
      dict incr counts logic
    }
  }
  lassign [cell_areas] cells blocks
  set summary [open $::level_dir/${::stage}_summary.txt w]
  set total 0
  dict for {kind count} $counts {
    puts $summary [format "%-14s %8d" $kind $count]
    incr total $count
  }
  puts $summary [format "%-14s %8d" cells $total]
  set logic_cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  foreach {flavour label} {L lvt_pct R rvt_pct SL slvt_pct} {
    puts $summary [format "%-14s %10.1f" $label [expr {100.0 * [dict get $flavours $flavour] / max(1, $logic_cells)}]]
  }
  puts $summary [format "%-14s %10.1f" cell_area_um2 $cells]
  puts $summary [format "%-14s %10.1f" macro_area_um2 $blocks]
  puts $summary [format "%-14s %10.1f" core_area_um2 [core_area]]
  puts $summary [format "%-14s %10.1f" utilization_pct [expr {100 * ($cells + $blocks) / [core_area]}]]
  puts $summary [format "%-14s %10.1f" setup_wns_ps [worst_negative_slack -max -scene $corner]]
  puts $summary [format "%-14s %10.1f" setup_tns_ps [total_negative_slack -max -scene $corner]]
  close $summary
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    > $::level_dir/${::stage}_setup_$corner.rpt
  report_tns -max
  report_wns -max
}
