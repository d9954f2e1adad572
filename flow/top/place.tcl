# Top placement: timing-driven global placement, repair, detailed placement
source flow/common.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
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
check_placement -verbose

# Supply pins of the cells that repair added
global_connect

# Report at SS after placement
estimate_parasitics -placement
source flow/report_procs.tcl
report_stage slow

# Static drop of the top's grid, fed by 16 um bumps on a 50 um grid on M9.
# Each slice draws 34 mW, its own placement's figure with 5 mW a macro.
# The platform gives M8 and M9 no resistance: these are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [find_blocks agu_slice] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.034 -corner slow
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
analyze_power_grid -net VDD -corner slow -source_type BUMPS
analyze_power_grid -net VSS -corner slow -source_type BUMPS

save_stage

source flow/checks.tcl
