# Global-route trial at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route with overflow allowed, so that the figure is recorded either way
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/grt_trial_congestion.rpt -verbose
set messages [utl::teeStringEnd]

# Record the overflow, the usage by layer and the tightest place
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow
set stream [open $::env(REPORTS_DIR)/grt_trial.rpt w]
puts $stream "global route at placement: overflow $overflow"
foreach line [split $messages "\n"] {
  if {[regexp {^(Layer|Metal\d|Total) |GRT-9011|GRT-0018|GRT-0014} $line]} {
    puts $stream $line
  }
}
close $stream
