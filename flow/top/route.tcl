# Top routing: global route, repair on its wires, detailed route
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl
source $::env(PNR_HOOK_REPAIR)

# Signals and clocks stay on M2 to M7; M8 and M9 carry only power.  The
# H-tree keeps to M6 and M7 under its own rule, and its held nets keep the
# wires of the tree stage.
set_routing_layers -signal M2-M7 -clock M4-M7
keep_htree_rules

hold_tree_wires 1
global_route -congestion_report_file $level_dir/route_congestion.rpt
hold_tree_wires 0
held_tree_parasitics
report_worst_slack -max
report_worst_slack -min
repair_global_routes -case_ports

held_tree_parasitics
write_tap_report $level_dir/${stage}_global_taps.txt
report_stage slow
report_worst_slack -min

hold_tree_wires 1
route_detail M7 $level_dir/route_drc.rpt
hold_tree_wires 0
save_stage

extract_stage
write_tap_report $level_dir/${stage}_taps.txt
report_stage slow
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
