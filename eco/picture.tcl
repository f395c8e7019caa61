# Picture of the ECO's new cells in the placed rows

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# Frame the new cells with a margin of 25 um
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_warm_* $name] || [string match {*irq_enable\\\[4\\\]*} $name] ||
      [string match {*irq_status\\\[4\\\]*} $name]} {
    lappend names $name
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $names] != 13} {
  error "picture: [llength $names] new cells found, 13 expected"
}
set margin 25
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "picture: area $area"

# Show the cells without wires, with the new cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width 900 $::env(REPORTS_DIR)/eco_placed.png
if {![file exists $::env(REPORTS_DIR)/eco_placed.png]} {
  error "no picture written"
}
