# One level's constraints in one mode, as the timer reads them on the
# level's final netlist and extraction with every corner loaded, written
# back as a plain SDC for hand-off.  The mode comes from SIGNOFF_MODE, as
# in sign-off.  The written file needs neither the project's Tcl nor
# /opt/signoff: the port budgets' reference pins are already chosen (the
# register nearest the mean clock arrival at every corner).
set level $::env(SDC_LEVEL)
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners {
  set libs $::env([string toupper $corner]_LIBS)
  if {[info exists ::env(EXTRA_[string toupper $corner]_LIBS)]} {
    lappend libs {*}$::env(EXTRA_[string toupper $corner]_LIBS)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SDC_NETLIST)
link_design $level

# One extraction serves every corner (ASAP7 has one set of rules).  The
# wires are read before the constraints, which measure the clock arrival.
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_sdc: $level in mode $::env(SIGNOFF_MODE) to $::env(SDC_OUT)"
