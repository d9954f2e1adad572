# The top's extraction from a DEF, as sign-off extracts the final database:
# the kit's rules, and each cut given the kit's resistance from setRC.tcl
# (kOhm there, ohms in the database)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(SECTIONS_DEF)

set cuts 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract_sections: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SECTIONS_SPEF)
