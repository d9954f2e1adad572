# Slice ECO: repairs on the extracted wires of the routed slice, and routes
# again only what the repairs touched
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source $::env(PNR_HOOK_REPAIR)

set_routing_layers -signal M2-M5 -clock M4-M5
extract_stage
puts "eco: before, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repairs
# Hold first, then setup for what hold took
global_route -start_incremental
repair_design
repair_hold
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental
global_connect

route_detail M5 $level_dir/eco_drc.rpt
save_stage

extract_stage
puts "eco: after, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
report_stage slow
