# Views of the finished top for chip integration, one corner a session, as
# for the slice: its Liberty from constraints without port drivers, and at
# the slow corner its LEF with the M9 straps as supply pins.
set ::clock_tree_built 1
source flow/common.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
write_timing_model -library_name agu_top_$corners -cell_name agu_top $level_dir/agu_top_$corners.lib

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/agu_top.lef
}
