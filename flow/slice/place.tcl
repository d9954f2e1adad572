# Slice placement: timing-driven global placement, repair, detailed placement
source flow/common.tcl

set_routing_layers -signal M2-M5 -clock M4-M5
global_placement -timing_driven -density 0.65

# A buffer on every port, buffer trees for scan_en (held by case analysis)
# and the reset, and slew and load repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# Setup repair on placement wires; hold waits for the clock tree
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Supply pins of the cells that repair added
global_connect

# Report at SS after placement
estimate_parasitics -placement
source flow/report_procs.tcl
report_stage slow

# Static drop inside the slice, fed at its M5 straps as the top feeds them,
# with 5 mW for each macro
foreach inst [find_blocks fakeram7_64x256] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.005 -corner slow
}
analyze_power_grid -net VDD -corner slow -fed_at_ports
analyze_power_grid -net VSS -corner slow -fed_at_ports

save_stage

source flow/checks.tcl
