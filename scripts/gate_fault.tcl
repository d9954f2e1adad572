# Breaks a copy of the placed slice in one way, named by GATE_FAULT, and runs
# the placement gate on it.  Faults in the constraints come in SDC_FILE.
source flow/common.tcl
source flow/scan_procs.tcl

proc macro {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  return $inst
}

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
  $inst setPlacementStatus FIRM
  puts "fault: [$inst getName] moved by $dx $dy um"
}

set fault $::env(GATE_FAULT)
switch $fault {
  sdc_pattern -
  unconstrained {
    puts "fault: constraints from $::env(SDC_FILE)"
  }
  supply {
    set flops [lsort -dictionary [lmap inst [scan_flops] {$inst getName}]]
    set victim [$block findInst [lindex $flops 0]]
    [$victim findITerm VDD] disconnect
    puts "fault: VDD pin of [$victim getName] disconnected"
  }
  macro_grid {
    # Half an M4 pitch takes every pin off its track.
    move_macro [macro {u_sram0.u_macro}] 0 0.024
  }
  macro_overlap {
    # 42 M4 pitches up, into the macro above
    move_macro [macro {u_sram2.u_macro}] 0 2.016
  }
  macro_outside {
    move_macro [macro {u_sram1.u_macro}] 0.048 0
  }
  default {
    error "unknown fault $fault"
  }
}

source flow/checks.tcl
