# agu_top constraints, in ps and fF
#
# The mode comes from signoff (SIGNOFF_MODE) or from a Tcl variable `mode`,
# and is func when neither is set.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
  set cfg_period 10000.0
} else {
  set clk_period 909.0
  set cfg_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so it gets twice the derate of the
# cells.  It is seen only where the slices are read flat.
set srams [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Scan enable
if {$mode eq "shift"} {
  # Shift mode moves the chains: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Func mode never shifts: every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# A BUFx4 drives every input.  Each output sees 4 fF: the next BUFx4 input
# (0.5 fF) and about 20 um of wire at 0.17 fF/um.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# Each port gets its delays once: a delay with a reference pin can't be replaced.
proc budget {clock direction delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# Requests
budget $core_clock input 365 [get_ports {req_valid req_data[*]}]
budget $core_clock output 365 [get_ports req_ready]

# Memory reads and returns, and sector output, for each slice
budget $core_clock input 455 [get_ports {rd*_ready ret*_valid ret*_data[*]}]
budget $core_clock output 455 [get_ports {rd*_valid rd*_data[*] ret*_ready}]
budget $core_clock input 365 [get_ports sec*_ready]
budget $core_clock output 365 [get_ports {sec*_valid sec*_data[*]}]

# Register port: half the cfg_clk period
budget $register_clock input [expr {$cfg_period / 2}] [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
budget $register_clock output [expr {$cfg_period / 2}] [get_ports {reg_ack reg_rdata[*]}]

# Scan ports: 40% of the period on each side.  Chains 0 to 8 shift on clk,
# chain 9 (the register port's cfg_clk registers) on cfg_clk.
set clk_chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend clk_chains $chain
}
budget $core_clock input [expr {0.4 * $clk_period}] [get_ports scan_en]
budget $core_clock input [expr {0.4 * $clk_period}] [get_ports [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]
budget $core_clock output [expr {0.4 * $clk_period}] [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]
budget $register_clock input [expr {0.4 * $cfg_period}] [get_ports {scan_in[9]}]
budget $register_clock output [expr {0.4 * $cfg_period}] [get_ports {scan_out[9]}]

# Scan data in func mode
if {$mode eq "func"} {
  # Setup from scan_in is false in func mode: scan_en is held low, so every
  # scan flop takes its data input and no SI pin is ever captured.  Hold stays
  # timed, so the first flops' SI pins keep a check.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # The chains' far ends carry no function either; shift mode times them.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Clock domain crossings
# clk and cfg_clk are asynchronous.  The register port crosses them with
# two-flop synchronizers and data held steady until the synchronized
# control arrives, so we bound each crossing to the shorter period.
set crossing [expr {min($clk_period, $cfg_period)}]
# Core side to register port: synchronized control and held data
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to [get_clocks cfg_clk]
# Register port to core side: synchronized control and held data
set_max_delay -ignore_clock_latency $crossing -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning; the synchronizers take it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same for the other direction
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Resets
# rst_n and cfg_rst_n are asynchronous: the reset synchronizers of the top
# and of each slice take them.  rst_n gets two periods from the pin: one for
# the wire to the farthest slice (about 600 um) and one that each slice
# bounds from its own pin.  cfg_rst_n reaches only the register port.
budget $core_clock input 0 [get_ports rst_n]
budget $register_clock input 0 [get_ports cfg_rst_n]
# An asynchronous input keeps a bound on its wire, not a clocked check.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
# The same for the register port's reset
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
