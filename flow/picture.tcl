# Picture of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_DEF)

# Draw cells and macros without the layers, which hide them at this scale,
# unless the picture is of the routing
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole die; without -area the offscreen view has no size
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(REPORTS_DIR)/$::env(PICTURE)
if {![file exists $::env(REPORTS_DIR)/$::env(PICTURE)]} {
  error "no picture written"
}
