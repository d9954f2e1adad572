# Picture of a routed level from its DEF, for the documents
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Macros inside the hardened blocks
# The top sees a slice as its abstract, which has no macros.  For the
# picture alone, each macro of the slice's own DEF is placed into the top
# at its place in every slice, turned with the slice.
if {[info exists ::env(INNER_DEF)]} {
  set turned {N {N N FN FN} S {N S FN FS}}
  set channel [open $::env(INNER_DEF)]
  set macros {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]
        && [[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros [list $name $master $x $y $orient]
    }
  }
  close $channel
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(INNER_MASTER)} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach macro $macros {
      lassign $macro name master x y macro_orient
      set cell [[ord::get_db] findMaster $master]
      set width [$cell getWidth]
      set height [$cell getHeight]
      if {$orient eq "R180"} {
        set x [expr {[$box xMax] - $x - $width}]
        set y [expr {[$box yMax] - $y - $height}]
      } else {
        set x [expr {[$box xMin] + $x}]
        set y [expr {[$box yMin] + $y}]
      }
      set copy [odb::dbInst_create $block $cell "[$inst getName]/$name"]
      $copy setOrient [expr {$orient eq "R180" ? ($macro_orient eq "N" ? "R180" : "MX") : ($macro_orient eq "N" ? "R0" : "MY")}]
      $copy setLocation $x $y
      $copy setPlacementStatus FIRM
      incr copies
    }
  }
  # The blocks' own fill would cover their macros: each block is drawn as
  # its outline on the top metal instead.
  set outline [odb::dbNet_create $block picture_outlines]
  set wire [odb::dbSWire_create $outline ROUTED]
  set layer [[[ord::get_db] getTech] findLayer $::env(INNER_OUTLINE_LAYER)]
  set edge 600
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(INNER_MASTER)} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $edge}] STRIPE
    odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $edge}] $x1 $y1 STRIPE
    odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $edge}] $y1 STRIPE
    odb::dbSBox_create $wire $layer [expr {$x1 - $edge}] $y0 $x1 $y1 STRIPE
    odb::dbInst_destroy $inst
  }
  puts "picture: $copies macros drawn in the blocks"
}

# Only the wires of the nets named in PICTURE_NETS, where it is given
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net [$block getNets] {
    set shown 0
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern [$net getName]]} {
        set shown 1
      }
    }
    if {!$shown && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Cells named in PICTURE_MARKED, one a line, each drawn as a box on the
# outline layer, so that an ECO's new cells stand out
if {[info exists ::env(PICTURE_MARKED)]} {
  set marks [odb::dbNet_create $block picture_marks]
  set wire [odb::dbSWire_create $marks ROUTED]
  set layer [[[ord::get_db] getTech] findLayer $::env(PICTURE_MARK_LAYER)]
  set marked 0
  foreach name [split [string trim [read [open $::env(PICTURE_MARKED)]]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name"
    }
    set box [$inst getBBox]
    odb::dbSBox_create $wire $layer [expr {[$box xMin] - 150}] [expr {[$box yMin] - 150}] \
      [expr {[$box xMax] + 150}] [expr {[$box yMax] + 150}] STRIPE
    incr marked
  }
  puts "picture: $marked cells marked"
}

# Fillers and taps would grey out the rows.  set_display_controls works only
# with the GUI open, which this batch run never does, so the controls go to
# save_image as display options instead.
set options [list -display_option {Instances/Physical/* false}]
foreach control $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_SHOWN)]} {
  foreach control $::env(PICTURE_SHOWN) {
    lappend options -display_option [list $control true]
  }
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(IMAGE)
