# Top finish: fillers, checks, the final database and netlist, then timing
# and taps on the extracted wires
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl

remove_held_guards

# Fillers
# Every gap in the rows gets a filler, which the deck asks for.  The
# fillers draw only the rails, which the grid already has, so they go in
# after routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
puts "finish: [check_antennas] antenna violations"
source $::env(PNR_HOOK_FINISH)

# The final database, DEF and netlist, before extraction drops the
# router's patches
write_def $level_dir/final.def
write_db $level_dir/final.odb
write_verilog $level_dir/final.v
save_stage

extract_stage final
keep_htree_rules
write_tap_report $level_dir/${stage}_taps.txt
report_clock_latency -clock clk
report_stage slow
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
