# Pinyon-PSCH compact outline: the specification's limits for the block psch at about 60%
# utilization (release 1.6, one outline). Everything but the die-area goal is as in
# psch-lp.limits.toml.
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
period_ns = 8.51                       # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 17.02                      # 58.75 MHz, core_clk divided by two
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

# ports, functional mode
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

# throughput: release 1.1's three lanes, a sample every 11 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 11

# outline: the second product's slot, at most 4.4 mm2; 60% of release 1.5's routed cells
# and the SRAMs needs about 4.36 mm2 at 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 4400000

# power: the workload run at 117.5 MHz, typical corner, the whole run; release 1.1 reads
# 50.9 mW (base) and 51.2 mW (strip)
[[goal]]
figure = "power_mw"
max = 42.0
