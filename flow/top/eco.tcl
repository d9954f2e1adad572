# Top ECO: the taps evened out on the extracted wires of the routed top,
# then hold and setup repair, routing again only what changed
set ::clock_tree_built 1
source flow/common.tcl
source flow/report_procs.tcl
source flow/route_procs.tcl
source flow/top/clock_procs.tcl
source scripts/tap_report.tcl
source $::env(PNR_HOOK_REPAIR)

set_routing_layers -signal M2-M7 -clock M4-M7
keep_htree_rules
read_spef $level_dir/route.spef
puts "eco: before, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Taps
# The taps' sizes even out what the routing beside the held tree and the
# taps' own nets add, as at the tree stage but on extracted wires.
global_route -start_incremental
balance_taps $tap_cells
legalize_tree
write_tap_report $level_dir/${stage}_balanced_taps.txt

# Repairs, hold first with the delay cells
repair_design -case_ports
repair_hold
repair_timing -setup

# The scan enable's tree: after the hold buffers its SE pins in the spine
# read 342 ps of slew against 320, behind BUFx2 cells with 41 loads, which
# repair leaves alone under case analysis.  Every weaker buffer of the tree
# takes the BUFx6f of its flavour.
set upsized 0
foreach inst [scan_enable_buffers] {
  if {[regsub {^BUFx(2|3|4|4f|5)_} [[$inst getMaster] getName] BUFx6f_ stronger]} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr upsized
  }
}
puts "eco: $upsized buffers of the scan enable's tree made BUFx6f"

# Port buffers of the restitched chains
# The clock-tree stage restitches chains 8 and 9, and each then drives its
# scan_out port from its last flop's own net, which may feed logic too:
# the port's buffer went with the old net.  Each port gets a buffer of its
# own again, which sign-off asks for.  They go in here, after the repairs,
# so that the repairs see the same design as without them.
set core [$block getCoreArea]
foreach chain {8 9} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  $bterm disconnect
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_buffer]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_${chain}_port]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], [$core xMin]) + [dbu 1.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

hold_tree_wires 1
route_detail M7 $level_dir/eco_drc.rpt
hold_tree_wires 0
save_stage

extract_stage
puts "eco: after, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
write_tap_report $level_dir/${stage}_taps.txt
report_stage slow
report_worst_slack -min
