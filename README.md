# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem. It correlates the 7.68 MS/s sample stream
with the primary synchronization code, applies four frequency-error hypotheses
(±1.5 and ±4.5 kHz), accumulates energy for each of the 5,120 sample positions
of a slot over a dwell of 1 to 60 slots, and reports the eight strongest peaks
over a valid/ready stream. Software controls it over an AXI4-Lite slave. The
block is one flat level, `psch`, in IHP SG13G2 at 117.5 MHz, with 15 SRAMs.

![Placed base outline](runs/psch-base-placed.png)

The picture shows the placed base outline at LANES 3: the logic band in the
north, the ten bin banks and the five segment-store SRAMs in the macro field,
and the empty strip in the south.

## Status

The block is **not signed off**. The RTL, the testbench, the model, the
constraints, the flow through placement, the scan chains (stitched by location,
with a flush simulation) and a first clock tree are in place. The clock trees do
not meet their skew targets yet, and routing, GDS and a whole sign-off run are not
done. The figures
below come from commit 2b970e5 (placement and bench) unless a row says
otherwise; runs/ has the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns | setup WNS +0.83 ns at slow, placed, ideal clocks | Placement, LANES 3 |
| Hold, slow and fast | ≥ 0 | −0.71 ns slow, −0.30 ns fast, before tree and repair | Placement, LANES 3 |
| Throughput | ≤ 15.29 cycles a sample | 11 cycles a sample | testbench workload run |
| Cells | about 30,000 (ceiling 60,000) | 41,473 at synthesis (LANES 3) | Sizing and first placement |
| Utilization, base | 42% | 40.8% at placement | Placement, LANES 3 |
| Outline | about 1.6 : 1 | 3216.96 × 2022.30 um (1.59 : 1) | Placement, LANES 3 |
| Strip | 48% after the strip | 66 rows (249.48 um), 46.2% at placement | Placement, LANES 3 |
| Macro-field global route | no overflow | overflow 6 at placement | Placement, LANES 3 |
| Signal layers | Metal1 to Metal5 | Metal5 top routing layer in the flow | not routed yet |
| Static IR drop | 3% per rail | not measured | not run |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), 75% (15 of 20) | `signoff --only mutants` |
| SRAM clock lead | 0.5 to 0.8 ns | 0.53 to 0.95 ns, 10 of 15 SRAMs within | Scan chains and first clock tree |
| ctrl tree against core tree | within 0.2 ns | ctrl 2.83 to 2.89 ns earlier | Scan chains and first clock tree |
| Scan | 8 chains, every flop | 7 x 995 core_clk + 104 ctrl_clk, flush passes | Scan chains and first clock tree |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; no whole run | CI |

What stays open is listed in `signoff/pending`, with its figure.

## Documents

- `doc/plan.rst`: the specification, with the data flow, number formats,
  clocking and resets, timing budget, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests or
  runs that cover them.
- `runs/README.rst`: the run table and records.
- `tools/README.rst`: the tools, their versions and which runs each step.

## Tools

The project needs these installed commands: `signoff` (the sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD
(for pictures), Python 3 with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Test

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test; `signoff run
signoff/psch.toml --only lock,design,bench,coverage,mutants`; synthesis; the flow through global
placement, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, and then holds the placed
design to the floorplan and scan targets; the equivalence check of the placed
and stitched netlist against the RTL; the scan flush through all eight chains;
`signoff run --early` on the placed DEF; the floorplan, TopMetal2 and outline
checks on deliberately bad inputs; and the four-state reset simulation. It ends with a line
`N passed, N failed`.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make grt-trial`, `make slack` and `make picture`.

Build results go to `build/`, which may be a link to a cache folder.
