# Picture of the used spares and their new wires

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# Find the used spares from the committed list
set names {}
set listing [open $::env(SAT_SPARES)]
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend names [lindex $line 0]
  }
}
close $listing
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no used spare $name"
  }
}

# Show cells and macros, with the used spares and the change's nets highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $names {
  select -type Inst -name $name -highlight 0
}
set nets 0
foreach net [$block getNets] {
  if {[string match sat_* [$net getName]] || [$net getName] in {u_bins.clamp u_regs.sat}} {
    select -type Net -name [$net getName] -highlight 1
    incr nets
  }
}
puts "picture: [llength $names] used spares, $nets new nets"

set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 $::env(REPORTS_DIR)/sat_spares.png
if {![file exists $::env(REPORTS_DIR)/sat_spares.png]} {
  error "no picture written"
}
