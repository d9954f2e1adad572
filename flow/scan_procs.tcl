# Scan insertion on the database: swap, then stitch by location.
# SDFHx1..x3 have only QN, like the flops that synthesis gives, so the swap
# keeps each register's polarity and every chain inverts at each stage.
# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay out of the chains.

# Swaps every DFFHQN flop for its scan twin and ties its SE pin to the
# enable port's net.  Returns the number swapped.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set enable [[$::block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan [replace_master $inst $twin]
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# A new instance of another master under the same name, place and nets.
# The scan twin has more pins, so swapMaster refuses it.
proc replace_master {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  $new setOrient $orientation
  $new setLocation $x $y
  $new setPlacementStatus $status
  return $new
}

proc scan_flops {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Centre of an instance in um
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders flops in vertical bands about band_width wide, west to east, going
# up one band and down the next.  An even number of bands starts and ends
# the chain on the south side.
proc serpentine {flops from_x to_x band_width} {
  set bands [expr {max(2, 2 * round(($to_x - $from_x) / (2.0 * $band_width)))}]
  set width [expr {($to_x - $from_x) / $bands}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set band [expr {min($bands - 1, max(0, int(($x - $from_x) / $width)))}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

# The first stage of a level synchronizer must not drive scan_out, since its
# value can be metastable when the chain is read out.
proc is_sync_first_stage {inst} {
  return [string match {*sync*stage1*} [$inst getName]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Stitches the flops, in the given order, from one input port to one output
# port: SI of each flop takes QN of the one before.
proc stitch_chain {flops in_port out_port} {
  set last [lindex $flops end]
  if {[is_sync_first_stage $last]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }

  set in_bterm [$::block findBTerm $in_port]
  set source [$in_bterm getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $::block $in_port]
    $in_bterm connect $source
  }
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [net_of [$inst findITerm QN] "scan_${in_port}_$index"]
    incr index
  }

  # scan_out leaves whatever the netlist tied it to
  set out_bterm [$::block findBTerm $out_port]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    remove_dead_drivers $old
  }
  $out_bterm connect $source
}

# Removes tie cells and buffers left driving a net with no loads.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Orders flops east along the south half of a strip and back west along its
# north half, so that a chain leaves and returns at the west edge.
proc loop_order {flops middle_y} {
  set south {}
  set north {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    if {$y < $middle_y} {
      lappend south [list $x [$inst getName] $inst]
    } else {
      lappend north [list $x [$inst getName] $inst]
    }
  }
  set south [lsort -real -index 0 [lsort -index 1 $south]]
  set north [lsort -real -decreasing -index 0 [lsort -index 1 $north]]
  return [lmap entry [concat $south $north] {lindex $entry 2}]
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Orders flops by the clock net that reaches their CLK pin: the groups as
# loop_order would take them by their centres, and each group's flops
# along the same direction.  A hop inside a group then shares the clock
# down to its leaf, and only the hops between groups see skew.
proc leaf_order {flops middle_y} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set south {}
  set north {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [inst_centre $inst] 0}]
    set ys [lmap inst $members {lindex [inst_centre $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$y < $middle_y} {
      lappend south [list $x $net $members]
    } else {
      lappend north [list $x $net $members]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $south]] {
    lappend order {*}[loop_order [lindex $entry 2] 1e9]
  }
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $north]] {
    lappend order {*}[lreverse [loop_order [lindex $entry 2] 1e9]]
  }
  return $order
}

# Removes buffers that drive nothing any more, as restitching leaves them.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}
