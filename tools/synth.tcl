# Synthesis of one level by gatesyn; the Makefile passes the design in SYNTH_*.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# Libraries: slow corner, every Vt flavour given, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin.  Scan flops come in after the
# floorplan, and clock gates only where the RTL instantiates them.
set_dont_use $::env(SYNTH_DONT_USE)

# Synchronizers keep their own cells: nothing of the logic around them
# merges into their flops or the reset bypass.
set_keep_hierarchy -ports agu_reset_sync* agu_sync*

# Registers pair by name with the RTL, store its polarity, and stay even
# where constant or equal, so that the RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options $::env(SYNTH_RTL)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# Cell counts by kind
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 logic 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } else {
    dict incr counts logic
  }
  set area [expr {$area + [get_property $cell area]}]
}
set report [open $out/synth_counts.txt w]
set total 0
dict for {kind count} $counts {
  puts $report [format "%-12s %8d" $kind $count]
  incr total $count
}
puts $report [format "%-12s %8d" cells $total]
puts $report [format "%-12s %10.1f" area_um2 $area]
close $report
