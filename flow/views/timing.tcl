# Liberty view of one mode at one corner
#
# One corner is loaded in each session: with several loaded, a fast view has
# been seen to take the slow corner's clock-to-output.

set mode $::env(VIEW_MODE)
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# read the layout and its parasitics at this corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_DIR)/psch_$view_corner.spef

# read the mode's constraints without the port driving cell
set ::psch_view 1
read_sdc $::env(DESIGN_DIR)/psch_$mode.sdc
set_propagated_clock [all_clocks]

# The model counts source latency into its arcs, and the top sets its own.
set_clock_latency -source 0 [all_clocks]

# write the model
write_timing_model -corner $view_corner -library_name psch_${mode}_$view_corner -cell_name psch \
  $::env(VIEW_DIR)/psch_${mode}_$view_corner.lib
