# Design, libraries and constraints for one stage.  The Makefile names the
# design, its folder, the stage and its input (a netlist or a database).
set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)

# Slow corner for setup, fast for hold; a block's views take one a session
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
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

set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $input
  link_design $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

proc microns {dbu} {
  return [expr {double($dbu) / [$::tech getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [$::tech getDbUnitsPerMicron])}]
}

# Instances whose master is a block (macros and hardened slices), by name
proc find_blocks {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Area of the standard cells and of the blocks, in um2
proc cell_areas {} {
  set cells 0.0
  set blocks 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $blocks]
}

proc core_area {} {
  set core [$::block getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Checkpoint: DEF for signoff and OpenROAD, then the database
proc save_stage {} {
  write_def $::level_dir/$::stage.def
  write_db $::level_dir/$::stage.odb
}
