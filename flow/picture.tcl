# Picture of a routed level from its DEF, for the documents
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Fillers and taps would grey out the rows.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 600 $::env(IMAGE)
