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
