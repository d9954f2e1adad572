# Slice routing: global route, repair on its wires, detailed route
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source $::env(PNR_HOOK_REPAIR)

# Signals stay on M2 to M5 (the cells' pins are reached on M1), clocks on
# M4 and M5.  The top routes over the slice from M6.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

route_global
repair_global_routes

estimate_parasitics -global_routing
report_stage slow
report_worst_slack -min
check_antennas

route_detail M5 $level_dir/route_drc.rpt
save_stage

extract_stage
report_stage slow
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
