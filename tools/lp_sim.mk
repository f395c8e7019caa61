# Load-rate simulation

# Run the workload in four states. lp/load_rates.py fills in {files} (its file list with the
# load monitor), {top} (the testbench top) and {work} (its work folder) and appends the plusargs.
LP_SIMULATOR = poppy sim -f {files} --top {top} --timescale 1ns/1ps --cache {work}/cache
