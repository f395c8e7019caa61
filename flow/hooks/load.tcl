# Settings before each design load

# Leave scan_en free in the flow SDC, so that repair also times the scan paths
set ::psch_flow 1
