# Picture of a routed level from its DEF, for the documents
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Fillers and taps would grey out the rows.  set_display_controls works only
# with the GUI open, which this batch run never does, so the controls go to
# save_image as display options instead.
set options [list -display_option {Instances/Physical/* false}]
foreach control $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(IMAGE)
