# Top routing: global route, repair on its wires, detailed route
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl
source $::env(PNR_HOOK_REPAIR)

# Signals and clocks stay on M2 to M7; M8 and M9 carry only power.  The
# H-tree keeps to M6 and M7 under its own rule.
set_routing_layers -signal M2-M7 -clock M4-M7
keep_htree_rules

# Global route
global_route -congestion_report_file $level_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes; hold with the delay cells, then setup for
# what hold took
global_route -start_incremental
repair_design -case_ports
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*}]
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
write_tap_report $level_dir/${stage}_global_taps.txt
report_stage slow
report_worst_slack -min

# Detailed route
detailed_route -output_drc $level_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
save_stage

# Timing on extracted wires, after the checkpoint since extraction drops the
# router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef $level_dir/$stage.spef
write_tap_report $level_dir/${stage}_taps.txt
report_stage slow
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
