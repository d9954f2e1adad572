# Flat timing of agu_top and its eight slices on extracted wires, one mode
# and one corner a session.  The slices are read as their netlist, each
# with its own parasitics by instance, so that paths inside a slice, between
# slices over the ring and between the top and each slice are timed
# through the H-tree and the slices' own trees.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_DIR)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design agu_top

set ::clock_tree_built 1
read_sdc constraints/agu_top.sdc

# The top's tap cells are named after the slices beside them, so the
# slices are found by their cell.
read_spef $::env(TOP_SPEF)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == agu_slice" *] {get_name $cell}]]
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Worst slack of the paths through some pins, or of all paths, and the
# number of ends below 0.  Path objects crashed the timer on a design this
# size, so we read the reports' text instead.
proc worst_through {delay pins label} {
  set through [expr {[llength $pins] ? [list -through $pins] : {}}]
  set file $::out/${::mode}_$::corner.tmp
  report_checks -path_delay $delay {*}$through -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0 > $file
  set count [llength [lsearch -all [split [read_file $file] "\n"] *VIOLATED*]]
  report_checks -path_delay $delay {*}$through -group_path_count 1 > $file
  set worst ""
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set channel [open $::out/${::mode}_${::corner}_worst.rpt a]
  puts $channel "=== $delay, $label: the worst path of each group\n[read_file $file]"
  close $channel
  file delete $file
  if {$worst eq ""} {
    error "flat timing: no path found for $delay through [llength $pins] pins"
  }
  return [list $worst $count]
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set ring [get_pins -quiet -of_objects [get_cells $slices] -filter "name =~ ring_in_*"]
set strips [get_pins -quiet -of_objects [get_cells $slices] -filter "name =~ strip_*"]
set errors [get_pins -quiet -of_objects [get_cells $slices] -filter "name == err"]
set memory [get_pins -quiet -of_objects [get_cells $slices] -filter "name =~ rd_* || name =~ ret_* || name =~ sec_*"]

file delete $out/${mode}_${corner}_worst.rpt
set report [open $out/${mode}_$corner.txt w]
puts $report "flat timing, mode $mode, corner $corner, [llength $slices] slices read flat"
set verdict PASS
foreach {check delay} {setup max hold min} {
  foreach {label pins} [list "all paths" {} "ring links" $ring "strip buses" $strips "error pulses" $errors \
                            "memory ports" $memory] {
    if {$label ne "all paths" && ![llength $pins]} {
      error "flat timing: no pins for $label"
    }
    lassign [worst_through $delay $pins $label] worst count
    set mark [expr {$worst >= 0 ? "pass" : "FAIL"}]
    if {$mark eq "FAIL"} {
      set verdict FAIL
    }
    puts $report [format "%-4s %-5s %-13s worst %8.1f ps, %6d ends below 0" $mark $check $label $worst $count]
  }
}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    > $out/${mode}_${corner}_$delay.rpt
}

# Insertion and skew of clk over the tree's sinks in both levels: every
# register's and every SRAM's clock pin.  A clock gate's pin lies inside the
# tree, and its enable is timed as a check.  The limits hold at SS on the
# tree's own delays, so the figures judged are taken with the OCV derates
# off; the 5% derates act on the setup and hold checks above, with the
# common path credited.  The derated figures are shown beside them, and the
# fast corner's for information.
#
# In shift mode the timer passes no edge through a clock gate whose test
# enable is held at 1, so the registers behind one have no arrival there;
# the tree is the same in both modes, and its figures are taken in func.
if {$mode ne "func"} {
  puts $report "info clock insertion and skew are measured in mode func"
  puts $report "$verdict  flat $mode $corner"
  close $report
  exit
}
set sinks [all_registers -clock_pins -clock clk]
if {![llength $sinks]} {
  error "flat timing: no clock pins of clk found"
}
proc spread {sinks} {
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      error "flat timing: no arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}
lassign [spread $sinks] derated_earliest derated_latest
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread $sinks] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set derated_skew [expr {[lindex $derated_latest 0] - [lindex $derated_earliest 0]}]
foreach {label figure limit derated} [list "clock insertion" [lindex $latest 0] 600.0 [lindex $derated_latest 0] \
                                        "clock skew" $skew 100.0 $derated_skew] {
  if {$corner eq "slow"} {
    set mark [expr {$figure <= $limit ? "pass" : "FAIL"}]
    if {$mark eq "FAIL"} {
      set verdict FAIL
    }
  } else {
    set mark info
  }
  puts $report [format "%-4s %-15s %7.1f ps against %.0f (%7.1f ps derated), %d clock pins of both levels" \
    $mark $label $figure $limit $derated [llength $sinks]]
}
puts $report [format "     latest  %7.1f ps at %s" {*}$latest]
puts $report [format "     earliest %6.1f ps at %s" {*}$earliest]
puts $report "$verdict  flat $mode $corner"
close $report


