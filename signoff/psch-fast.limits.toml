# Pinyon-PSCH speed grade 135 MHz: the specification's limits for the block psch at the
# faster core clock (both revisions). Everything but the clocks and the line-rate goal
# is as in psch.limits.toml.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                          # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the chip

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.40                       # 135 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 14.80                      # 67.5 MHz, core_clk divided by two
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0                       # 50 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ports, functional mode: the neighbours' own timing does not move with the grade,
# so the budgets stay in ns
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.1, 3.4]

[[timing.port]]
name = "thru_in*"
modes = ["func"]
input_ns = [0.1, 3.8]

[[timing.port]]
name = "thru_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.1, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.1, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [1, 50]
output_pct = [0, 50]

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 40]
output_pct = [0, 40]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: the grade keeps release 1.1's three lanes, a sample every 11 cycles;
# the 7.68 MS/s line rate would allow 17.5 at 135 MHz
[[goal]]
figure = "bench_cycles_per_sample"
max = 11

# outline: the chip keeps the slot, so the die stays the base's 3190.56 x 2007.18 um;
# the strip revision only moves the south edge north, so it stays under this too
[[goal]]
figure = "die_area_um2"
max = 6404100
