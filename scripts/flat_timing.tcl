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

# Ring links, one at a time
# Each link is timed from the registers that drive slice s's ring_out pins
# to the registers and clock gates behind slice s+1's ring_in pins, and the
# ready back from s+1 to s.  The reset synchronizers also drive
# ring_out_valid and ring_in_ready, but only as a reset, so their paths are
# left out.  They are the registers whose asynchronous pins rst_n reaches.
set reset_ends {}
foreach pin [get_fanout -from [get_ports rst_n] -flat -endpoints_only] {
  dict set reset_ends [get_full_name $pin] 1
}
set synchronizers {}
foreach pin [all_registers -async_pins] {
  if {[dict exists $reset_ends [get_full_name $pin]]} {
    lappend synchronizers [get_full_name [get_cells -of_objects $pin]]
  }
}
set synchronizers [lsort -unique $synchronizers]
if {![llength $synchronizers]} {
  error "flat timing: no reset synchronizer found behind rst_n"
}

# In shift mode the synchronizers' bypass passes rst_n itself on to the
# ring pins, so only register clock pins are kept.
proc launch_pins {ports} {
  lmap pin [get_fanin -to $ports -flat -startpoints_only] {
    if {![get_property $pin is_register_clock]
        || [get_full_name [get_cells -of_objects $pin]] in $::synchronizers} continue
    set pin
  }
}

# Slack, start and end of the worst path, or nothing when none is found
proc link_path {delay from through to channel} {
  set file $::out/${::mode}_$::corner.tmp
  report_checks -path_delay $delay -from $from -through $through -to $to -format full_clock_expanded > $file
  set text [read_file $file]
  file delete $file
  puts $channel $text
  set worst {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp {^\s*(\S+)} $path -> start] && [regexp {Endpoint: (\S+)} $path -> end]
        && [regexp {\s([-0-9.]+)\s+slack \((VIOLATED|MET)\)} $path -> slack]
        && (![llength $worst] || $slack < [lindex $worst 0])} {
      set worst [list $slack $start $end]
    }
  }
  return $worst
}

set paths [open $out/${mode}_${corner}_ring.tmp w]
set rows {}
foreach sender $slices receiver [concat [lrange $slices 1 end] [lindex $slices 0]] {
  set data_out [get_pins $sender/ring_out_* -filter "direction == output"]
  set data_in [get_pins $receiver/ring_in_* -filter "direction == input"]
  set ready_out [get_pins $receiver/ring_in_* -filter "direction == output"]
  set ready_in [get_pins $sender/ring_out_* -filter "direction == input"]
  set worst {setup {} hold {}}
  set mark pass
  foreach {direction from through} [list data [launch_pins $data_out] $data_in ready [launch_pins $ready_out] $ready_in] {
    set to [get_fanout -from $through -flat -endpoints_only]
    if {![llength $from] || ![llength $to]} {
      error "flat timing: no registers on the $direction path from $sender to $receiver"
    }
    foreach {check delay} {setup max hold min} {
      puts $paths "=== $sender to $receiver, $direction, $check"
      set found [link_path $delay $from $through $to $paths]
      lappend rows [list "$sender to $receiver" $direction $check {*}$found]
      if {![llength $found]} {
        set mark FAIL
      } elseif {[dict get $worst $check] eq "" || [lindex $found 0] < [dict get $worst $check]} {
        dict set worst $check [lindex $found 0]
      }
    }
  }
  set figures {}
  foreach check {setup hold} {
    set slack [dict get $worst $check]
    if {$slack eq ""} {
      lappend figures [format "%-5s %8s   " $check "no path"]
    } else {
      lappend figures [format "%-5s %8.1f ps" $check $slack]
      if {$slack < 0} {
        set mark FAIL
      }
    }
  }
  if {$mark eq "FAIL"} {
    set verdict FAIL
  }
  puts $report [format "%-4s ring link %s to %s  %s, %s" $mark $sender $receiver {*}$figures]
}
close $paths

set channel [open $out/${mode}_${corner}_ring.rpt w]
puts $channel [format "%-20s %-5s %-5s %9s  %s" link path check slack "start, end"]
foreach row $rows {
  lassign $row link direction check slack start end
  if {$slack eq ""} {
    puts $channel [format "%-20s %-5s %-5s %9s" $link $direction $check "no path"]
    continue
  }
  puts $channel [format "%-20s %-5s %-5s %9.2f  %s" $link $direction $check $slack $start]
  puts $channel [format "%44s%s" "" $end]
}
puts $channel ""
puts -nonewline $channel [read_file $out/${mode}_${corner}_ring.tmp]
close $channel
file delete $out/${mode}_${corner}_ring.tmp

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


