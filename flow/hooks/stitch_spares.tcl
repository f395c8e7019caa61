# Scan stitching, then spare islands

source $::env(DESIGN_DIR)/hooks/scan_stitch.tcl
source $::env(DESIGN_DIR)/hooks/spares.tcl
