# Placement gate
set gate_failures {}
set gate_report [open $level_dir/${stage}_checks.txt w]

proc gate {name passed detail} {
  set line [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  puts $line
  puts $::gate_report $line
  if {!$passed} {
    lappend ::gate_failures $name
  }
}

# Constraint gaps
# The first timing update prints the libraries' warnings, which must not
# land in the report of gaps, so we time the design once beforehand.
report_worst_slack -max > $level_dir/${stage}_worst_slack.rpt
set setup_report $level_dir/${stage}_check_setup.rpt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set gaps [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
gate "constraint gaps" [expr {[llength $gaps] == 0}] \
  [expr {[llength $gaps] ? [join [lrange $gaps 0 5] " | "] : "none"}]

# Patterns that match nothing
# We read the constraints again and keep what the reader prints: a pattern
# that matches nothing is only a warning, and the first read went by.
with_output_to_variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^.*(?:not found|[Ww]arning).*$} $sdc_messages]
gate "constraints match the design" [expr {[llength $sdc_warnings] == 0}] \
  [expr {[llength $sdc_warnings] ? [join [lrange $sdc_warnings 0 5] " | "] : "no warning"}]

# Macros: fixed, inside the core, apart, pins on tracks
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
gate "macros found" [expr {[llength $macros] > 0}] "[llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  gate "$name fixed" [$inst isFixed] [$inst getPlacementStatus]

  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  gate "$name inside the core" $inside \
    [format "(%.3f %.3f) to (%.3f %.3f) um" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]

  # A pin off its layer's tracks needs a jog or an off-grid via to reach.
  set tracks [dict create]
  set off_track {}
  set pins 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $tracks $layer_name]} {
      set grid [$block findTrackGrid $layer]
      set lines [dict create]
      if {$grid ne "NULL"} {
        set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        foreach coordinate $coordinates {
          dict set lines $coordinate 1
        }
      }
      dict set tracks $layer_name $lines
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    incr pins
    if {![dict exists [dict get $tracks $layer_name] $centre]} {
      lappend off_track [$mterm getName]
    }
  }
  gate "$name pins on tracks" [expr {[llength $off_track] == 0}] \
    "[expr {$pins - [llength $off_track]}] of $pins[expr {[llength $off_track] ? ", off: [lrange $off_track 0 3]" : ""}]"
}

set overlaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
gate "macros apart" [expr {[llength $overlaps] == 0}] \
  [expr {[llength $overlaps] ? [join $overlaps ", "] : "no overlap"}]

# Supply pins
set unsupplied {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate "supply pins on VDD and VSS" [expr {[llength $unsupplied] == 0 && $supply_pins > 0}] \
  "[expr {$supply_pins - [llength $unsupplied]}] of $supply_pins[expr {[llength $unsupplied] ? ", not: [lrange $unsupplied 0 3]" : ""}]"

foreach net {VDD VSS} {
  gate "$net grid connected" [expr {![catch {check_power_grid -net $net} result] && $result == 1}] $result
}

# A failure ends the stage with an error, after the database is written, so
# that make drops it.
close $gate_report
if {[llength $gate_failures]} {
  error "placement gate: [llength $gate_failures] failed: [join $gate_failures {, }]"
}
puts "placement gate: all checks passed"
