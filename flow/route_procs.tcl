# Repair, routing and extraction steps shared by the slice and the top

# Hold repair with the HB delay cells, which give about two buffers' delay
# for the area of one.  The rest of the flow leaves fractional drives out.
# The 5 ps over the constraints' margin covers flat timing, which reads hold
# inside a slice 4 to 6 ps worse than the slice alone does.
proc repair_hold {} {
  unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin 5
  set_dont_use [get_lib_cells {*/HB*}]
}

# Global route, with the slack on its wires
proc route_global {} {
  global_route -congestion_report_file $::level_dir/route_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Repair on the global routes: slew and load, setup, hold, then setup for
# what hold took, rerouting only what moved
proc repair_global_routes {args} {
  global_route -start_incremental
  repair_design {*}$args
  repair_timing -setup
  repair_hold
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect
}

proc route_detail {top_layer drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer
}

# Extraction after the checkpoint, since it drops the router's patches
proc extract_stage {{name ""}} {
  if {$name eq ""} {
    set name $::stage
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::level_dir/$name.spef
  read_spef $::level_dir/$name.spef
}
