# agu_slice constraints, in ps and fF
#
# The mode comes from signoff (SIGNOFF_MODE) or from a Tcl variable `mode`,
# and is func when neither is set.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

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
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budgets
# The top times a slice's ports from one of its own registers near the
# mean arrival, and the timer credits no common path between that
# register's clock and the slice's tap.  With 5% OCV each way on the 258 ps
# of H-tree above the tap at FF (top run 13), a path into the slice sees
# 0.10 x 258 = 26 ps less hold than it does here, so every input keeps that
# much inside the slice.  The outputs keep none: at the top each one passes
# a port buffer and has the setup to spare for the top's own hold cells.
set hold_input -26
set hold_output 0

# Each port gets its delays once: a delay with a reference pin can't be replaced.
proc budget {direction delay ports} {
  global outside hold_input hold_output
  set_${direction}_delay {*}$outside -max $delay $ports
  set_${direction}_delay {*}$outside -min [set hold_$direction] $ports
}

# Memory reads and returns
# The top times rd* and ret* at 455 ps in and out of its die edge.  The
# slice's outer edge lies on the die edge, so the top adds its port buffer
# and a few um of wire (50 ps at SS).  The top counts from its registers'
# mean arrival with the late derate, while this slice's registers are
# timed from its tap with the early one; on about 500 ps of clock that
# costs another 50 ps: 455 + 50 + 50 = 555 ps.
budget input 555 [get_ports {rd_ready ret_valid ret_data[*]}]
budget output 555 [get_ports {rd_valid rd_data[*] ret_ready}]

# Sector output
# The same split on the top's 365 ps: 365 + 50 + 50 = 465 ps.
budget input 465 [get_ports sec_ready]
budget output 465 [get_ports {sec_valid sec_data[*]}]

# Strip bus
# Spine register to slice input register.  The top keeps 300 ps: the spine
# register's clock-to-output (60 ps), up to 150 um of buffered wire (200 ps)
# and 40 ps of margin.  The slice keeps 909 - 300 - 27 = 582 ps.
budget input 300 [get_ports {strip_valid strip_data[*]}]
budget output 300 [get_ports strip_ready]

# Ring link
# Output register of slice s to input register of slice s+1.  Slice s must
# drive ring_out by 909 - 450 - 27 = 432 ps, the top keeps 68 ps for the
# link's wire (at most 40 um across a channel or the spine), and slice s+1
# then has 909 - 500 - 27 = 382 ps.  The ready goes the other way alike.
budget input 500 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
budget output 450 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# Error pulse to the status register at the west end of the spine, up to
# 550 um from a slice's pin.  The top keeps 500 ps for that wire (410 ps at
# placement for slice 3), and the slice drives err by 909 - 500 - 27 = 382 ps.
budget output 500 [get_ports err]

# Scan ports: 40% of the period on each side
budget input [expr {0.4 * $clk_period}] [get_ports {scan_en scan_in}]
budget output [expr {0.4 * $clk_period}] [get_ports scan_out]

# Scan data in func mode
if {$mode eq "func"} {
  # Setup from scan_in is false in func mode: scan_en is held low, so every
  # scan flop takes its data input and no SI pin is ever captured.  Hold stays
  # timed, so the first flops' SI pins keep a check.
  set_false_path -setup -from [get_ports scan_in]
  # The chains' far ends carry no function either; shift mode times them.
  set_false_path -to [get_ports scan_out]
}

# Reset
# rst_n is asynchronous: the reset synchronizer takes it, and in shift mode
# its bypass passes it on to the whole slice.  Its delay counts from this
# pin, bounded to one period; the top bounds its own wire to the pin.
budget input 0 [get_ports rst_n]
# An asynchronous input keeps a bound on its wire, not a clocked check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
