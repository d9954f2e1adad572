# Slice finish: fillers, checks and the final database
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl

# Summary before the fillers, on the ECO stage's extraction
read_spef $level_dir/eco.spef
report_stage slow

# Every gap in the rows gets a filler, which the deck asks for.  The fillers
# draw only the rails, which the grid already has, so they go in after
# routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
puts "finish: [check_antennas] antenna violations"
source $::env(PNR_HOOK_FINISH)

# The final database and DEF, before extraction drops the router's patches
write_def $level_dir/final.def
write_db $level_dir/final.odb
save_stage

extract_stage final
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_clock_skew
