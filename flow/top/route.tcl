# Top routing: global route, repair on its wires, detailed route
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl
source $::env(PNR_HOOK_REPAIR)

# Signals and clocks stay on M2 to M7; M8 and M9 carry only power.  The
# H-tree keeps to M6 and M7 under its own rule.
set_routing_layers -signal M2-M7 -clock M4-M7
keep_htree_rules

route_global
repair_global_routes -case_ports

estimate_parasitics -global_routing
write_tap_report $level_dir/${stage}_global_taps.txt
report_stage slow
report_worst_slack -min

route_detail M7 $level_dir/route_drc.rpt
save_stage

extract_stage
write_tap_report $level_dir/${stage}_taps.txt
report_stage slow
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
