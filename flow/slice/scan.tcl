# Slice scan: swap the flops for scan flops, place once, stitch by location
source flow/common.tcl
source flow/scan_procs.tcl

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped to scan flops"

# The new flops' supply pins
global_connect

# First placement, only to order the chain by place
set_routing_layers -signal M2-M5 -clock M4-M5
global_placement -density 0.65

# One chain for the clk domain, in 8 um bands up and down from the west
# edge to the east edge, so that it starts and ends on the south side where
# scan_in and scan_out are
set core [$block getCoreArea]
set flops [serpentine [scan_flops] [microns [$core xMin]] [microns [$core xMax]] 8.0]
stitch_chain $flops scan_in scan_out
puts "scan: one chain of [llength $flops] flops"

save_stage
