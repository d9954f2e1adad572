# Views of the routed slice for the top, one corner a session.  With
# several corners loaded, every view would get the slow corner's
# clock-to-output, and the constraints leave out the port drivers, whose
# delay would otherwise go into every arc.
set ::clock_tree_built 1
source flow/common.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
write_timing_model -library_name agu_slice_$corners -cell_name agu_slice $level_dir/agu_slice_$corners.lib

# The outline, pins and obstructions, with the M5 straps as supply pins
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/agu_slice.lef
}

# Mean clock arrival at the registers, tap pin to clock pin, which the
# top's own trees are balanced to.  The Liberty gives only the earliest and
# latest register, and those lie 80 ps apart where the mean is what the
# port budgets count from.
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  with_output_to_variable text {
    report_arrival -digits 2 [$inst getName]/CLK
  }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "views: no arrival of clk at [$inst getName]/CLK"
  }
  set total [expr {$total + $late}]
  incr count
}
set channel [open $level_dir/agu_slice_${corners}_clock.txt w]
puts $channel [format "%.2f" [expr {$total / $count}]]
close $channel
puts [format "views: mean register arrival %.2f ps over %d registers at %s" [expr {$total / $count}] $count $corners]
