# Top scan: swap the top's flops for scan flops, place once, stitch a chain
# for each clock domain by location.  The slices carry their own chains on
# scan_in[0] to scan_in[7].
source flow/common.tcl
source flow/scan_procs.tcl

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped to scan flops"

# The new flops' supply pins
global_connect

# First placement, only to order the chains by place
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.65

# Chain 8 takes the clk registers, chain 9 the cfg_clk registers.  Both run
# east along the spine's south half and back along its north half, from and
# to the west edge.
set domains [dict create clk {} cfg_clk {}]
foreach inst [scan_flops] {
  dict lappend domains [clock_port $inst] $inst
}
if {[dict size $domains] != 2} {
  error "scan: flops on other clocks than clk and cfg_clk: [dict keys $domains]"
}
set middle [expr {[microns [[$block getDieArea] yMax]] / 2}]
foreach {clock chain} {clk 8 cfg_clk 9} {
  set flops [loop_order [dict get $domains $clock] $middle]
  stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "scan: chain $chain of [llength $flops] flops on $clock"
}

save_stage
