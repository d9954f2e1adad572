# Slice ECO: repairs on the extracted wires of the routed slice, and routes
# again only what the repairs touched
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source $::env(PNR_HOOK_REPAIR)

set_routing_layers -signal M2-M5 -clock M4-M5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
puts "eco: before, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repairs
# Hold first, with the delay cells and the margin of the tree stage, then
# setup for what hold took.
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*}]
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental
global_connect

detailed_route -output_drc $level_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
save_stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
puts "eco: after, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
report_stage slow
