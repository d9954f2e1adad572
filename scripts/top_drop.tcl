# Static drop of the finished top on the layout tool's analysis, which
# stands in for sign-off's drop check: that check takes each slice's power
# at one node in its middle.  Here each slice draws its own sign-off run's
# power, spread over its supply pins, and the grid is fed at the plan's
# bumps.  Prints one line a net and fails on a drop over the top's share.
set limit_pct 1.5
set supply 0.63
set slice_mw $::env(SLICE_MW)
set bumps $::env(BUMPS_DIR)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
read_sdc constraints/agu_top.sdc

# The platform gives M8 and M9 no resistance: these are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agu_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    incr slices
  }
}
if {$slices != 8} {
  error "top drop: found $slices slices, not 8"
}

set verdict PASS
foreach net {VDD VSS} {
  set file [file join $bumps drop_$net.txt]
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc [file join $bumps bumps_$net.csv]
  }
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $text -> drop]} {
    error "top drop: no worst drop reported for $net"
  }
  set pct [expr {100.0 * $drop / $supply}]
  set mark [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$mark eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "%-4s %s static drop %.2f%% (%.1f mV) against %.1f%%, %d slices at %.1f mW" \
    $mark $net $pct [expr {1000 * $drop}] $limit_pct $slices $slice_mw]
}
puts "$verdict  top drop"
if {$verdict ne "PASS"} {
  exit 1
}
