# Flat timing of agu_top and its eight slices on extracted wires, one mode
# and one corner a session.  The slices are read as their netlist, each
# with its own parasitics by instance, so that paths inside a slice, between
# slices over the ring and between the top and each slice are timed
# through the H-tree and the slices' own trees.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
set reading $::env(FLAT_READING)

# Parasitics present, and of this layout
# Sign-off's run folder keeps its SPEFs after the layout changes, and a
# moved wire keeps its net's name, so a stale SPEF would read without a
# warning.  The run's report names each input with its SHA-256, and the
# level's DEF must be among them.
foreach level {TOP SLICE} {
  set spef $::env(${level}_SPEF)
  if {![file isfile $spef]} {
    error "flat timing: no parasitics at $spef"
  }
  if {[file size $spef] == 0} {
    error "flat timing: empty parasitics at $spef"
  }
  if {[info exists ::env(${level}_RUN_REPORT)]} {
    set run_report $::env(${level}_RUN_REPORT)
    if {![file isfile $run_report]} {
      error "flat timing: no sign-off report at $run_report beside $spef"
    }
    set hash [lindex [exec sha256sum $::env(${level}_DEF)] 0]
    set channel [open $run_report]
    set text [read $channel]
    close $channel
    if {[string first "\"$hash\"" $text] < 0} {
      error "flat timing: $spef was extracted from another layout than $::env(${level}_DEF)"
    }
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design agu_top

set ::clock_tree_built 1
read_sdc constraints/agu_top.sdc

# The timer only warns about a net or an instance of the SPEF that the
# netlist doesn't have, and times that net without wires, so every warning
# stops the run.
proc read_parasitics {spef args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $spef} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "flat timing: $spef was not read: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      error "flat timing: $spef does not match the netlist: $line"
    }
  }
}

# The top's tap cells are named after the slices beside them, so the
# slices are found by their cell.
read_parasitics $::env(TOP_SPEF)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == agu_slice" *] {get_name $cell}]]
foreach slice $slices {
  read_parasitics $::env(SLICE_SPEF) -path $slice
}

# Loads on the net of a driver, through the hierarchy
proc load_count {pin} {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# Every driver with a load must have parasitics.  An adder output left
# unconnected has no net, and neither extraction writes one for it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing {}
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
      error "flat timing: the unannotated driver $name was not found"
    }
    if {[load_count $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "flat timing: no parasitic annotation report"
}
if {[llength $missing] || $partial} {
  error "flat timing: [llength $missing] loaded nets without parasitics\
    ([join [lrange $missing 0 4] {, }]) and $partial nets with loads left out of their parasitics"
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

# Each figure also goes to a table, and the other reading's figure under
# the same key, where one is given, is printed beside it in brackets.
set table [open $out/${mode}_$corner.tsv w]
puts $table "reading\t$reading"
set beside {}
if {[info exists ::env(FLAT_BESIDE)]} {
  set channel [open $::env(FLAT_BESIDE)]
  foreach line [split [read $channel] "\n"] {
    if {[llength [split $line "\t"]] == 2} {
      dict set beside {*}[split $line "\t"]
    }
  }
  close $channel
  if {![dict exists $beside reading]} {
    error "flat timing: no figures in $::env(FLAT_BESIDE)"
  }
}

proc figure {key value} {
  puts $::table "$key\t[format %.1f $value]"
}

proc beside {args} {
  if {![dict size $::beside]} {
    return ""
  }
  set values [lmap key $args {
    expr {[dict exists $::beside $key] ? [dict get $::beside $key] : "none"}
  }]
  return "  \[[dict get $::beside reading] [join $values {, }]\]"
}

file delete $out/${mode}_${corner}_worst.rpt
set report [open $out/${mode}_$corner.txt w]
set heading "flat timing, mode $mode, corner $corner, [llength $slices] slices read flat on the $reading parasitics"
if {[dict size $beside]} {
  append heading " ([dict get $beside reading] in brackets)"
}
puts $report $heading
puts $report [format "pass %-19s every loaded net annotated, %d unconnected outputs without a net" parasitics $unloaded]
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
    figure "$check $label" $worst
    puts $report [format "%-4s %-5s %-13s worst %8.1f ps, %6d ends below 0%s" $mark $check $label $worst $count \
      [beside "$check $label"]]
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
      figure "$sender $check" $slack
      if {$slack < 0} {
        set mark FAIL
      }
    }
  }
  if {$mark eq "FAIL"} {
    set verdict FAIL
  }
  puts $report [format "%-4s ring link %s to %s  %s, %s%s" $mark $sender $receiver {*}$figures \
    [beside "$sender setup" "$sender hold"]]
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

# The verdict closes the report, and make reads it there, so that a
# failing report is still written for the hand-off and its figures can go
# beside the other reading's.  Only an error ends the session with a
# failure.
proc finish {} {
  puts $::report "$::verdict  flat $::mode $::corner on the $::reading parasitics"
  close $::report
  close $::table
  exit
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
  puts $report "info clock insertion, skew and taps are measured in mode func"
  finish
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

# Taps of the H-tree: the latest leaf load of each tap net, which is a
# slice's root clock buffer or a top tree's first buffer
set taps {}
foreach driver [get_pins htree_tap_*/Y] {
  set loads [lmap pin [get_fanout -from $driver -flat -pin_levels 1] {
    if {[get_full_name $pin] eq [get_full_name $driver]} continue
    set pin
  }]
  if {![llength $loads]} {
    error "flat timing: the tap [get_full_name $driver] drives no load"
  }
  dict set taps [get_full_name [get_nets -of_objects $driver]] $loads
}
if {![dict size $taps]} {
  error "flat timing: no tap of the H-tree found"
}

proc tap_arrivals {taps} {
  set arrivals {}
  dict for {net loads} $taps {
    set latest ""
    foreach pin $loads {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        error "flat timing: no arrival at [get_full_name $pin]"
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
    }
    dict set arrivals $net $latest
  }
  return $arrivals
}

lassign [spread $sinks] derated_earliest derated_latest
set derated_taps [tap_arrivals $taps]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread $sinks] earliest latest
set tap_arrival [tap_arrivals $taps]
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
  figure $label $figure
  figure "$label derated" $derated
  puts $report [format "%-4s %-15s %7.1f ps against %.0f (%7.1f ps derated), %d clock pins of both levels%s" \
    $mark $label $figure $limit $derated [llength $sinks] [beside $label "$label derated"]]
}
puts $report [format "     latest  %7.1f ps at %s" {*}$latest]
puts $report [format "     earliest %6.1f ps at %s" {*}$earliest]

# The taps' spread is held to 20 ps at both corners, and the latest tap to
# the H-tree's share of 350 ps from the pin at SS.  Like insertion and skew,
# both are judged on the tree's own delays, with the derated reading beside.
# A slice's tap is read at its root clock buffer, a few microns of the
# slice's wire behind its pin.
set tap_spread_limit 20.0
set tap_insertion_limit 350.0
set values [lmap item [dict values $tap_arrival] {lindex $item 0}]
set derated_values [lmap item [dict values $derated_taps] {lindex $item 0}]
set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
set derated_spread [expr {[tcl::mathfunc::max {*}$derated_values] - [tcl::mathfunc::min {*}$derated_values]}]
set latest_tap [tcl::mathfunc::max {*}$values]
set derated_latest_tap [tcl::mathfunc::max {*}$derated_values]
foreach {label figure limit derated held} [list "tap spread" $tap_spread $tap_spread_limit $derated_spread 1 \
                                        "latest tap" $latest_tap $tap_insertion_limit $derated_latest_tap \
                                        [expr {$corner eq "slow"}]] {
  if {$held} {
    set mark [expr {$figure <= $limit ? "pass" : "FAIL"}]
    if {$mark eq "FAIL"} {
      set verdict FAIL
    }
  } else {
    set mark info
  }
  figure $label $figure
  figure "$label derated" $derated
  puts $report [format "%-4s %-15s %7.1f ps against %.0f (%7.1f ps derated), %d taps of the H-tree%s" \
    $mark $label $figure $limit $derated [dict size $taps] [beside $label "$label derated"]]
}
foreach net [lsort -dictionary [dict keys $tap_arrival]] {
  lassign [dict get $tap_arrival $net] arrival pin
  set derated [lindex [dict get $derated_taps $net] 0]
  figure $net $arrival
  figure "$net derated" $derated
  puts $report [format "     %-24s %7.1f ps derated (%7.1f ps without) at %s%s" $net $derated $arrival $pin \
    [beside "$net derated" $net]]
}
finish


