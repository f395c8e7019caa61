# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem. It correlates the 7.68 MS/s sample stream
with the primary synchronization code, applies four frequency-error hypotheses
(±1.5 and ±4.5 kHz), accumulates energy for each of the 5,120 sample positions
of a slot over a dwell of 1 to 60 slots, and reports the eight strongest peaks
over a valid/ready stream. Software controls it over an AXI4-Lite slave. The
block is one flat level, `psch`, in IHP SG13G2 at 117.5 MHz, with 15 SRAMs.

![Routed base outline](runs/psch-base-routed.png)

The picture shows the routed base (Metal2 to Metal5 and the TopMetal1 supply
straps): the logic band in the north, the ten bin banks and the five
segment-store SRAMs in the macro field, and the empty strip in the south.
`runs/psch-base-placed.png` shows the placed cells of an earlier outline.

## Status

Both outlines pass sign-off. `make signoff` ended with `SIGNOFF PASS
psch-base` at commit d615c96 and `SIGNOFF PASS psch-strip` at commit 6fef9cb
(29 checks passed, 5 not applicable, in each), and with 10 of 10 own steps
passed in each, the hand-off views included. The layout is the same at both
commits, and the later one only adds the open row `lock_cells` described below.
Runs with the release bars (`--release`) on the same layouts, at commits a2b3a18
(base) and 2a7c7a8 (strip), passed too. `make handoff` writes the GDS, an abstract LEF,
netlists, SPEF for three corners, SDC for both modes and a Liberty model for
each mode and corner, and checks the set; the integration notes describe them.
The views of both revisions were last written at commit 64ac072, which gave the
abstracts their die's outline and origin; the sign-off runs do not read them.
Each revision's routed netlist is proved equal to the same synthesized netlist by
the sign-off (with `scan_en` at 0), so the two revisions have the same function.

The RTL is frozen at commit 2b970e5. The outline is frozen at a die of
3190.56 × 2007.18 um, with a strip of 66 rows (249.48 um); the specification
derives both. The figures below come from the sign-off run at commit d615c96
and the run records *Frozen outline*, *Strip trial and port buffers* and *Feed
points and hand-off views*, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns | setup WNS +0.794 ns (slow, functional mode), TNS 0 | sign-off run |
| Hold, every corner | ≥ 0 | +0.075 ns worst (fast) | sign-off run |
| Throughput | ≤ 15.29 cycles a sample | 11 cycles a sample | sign-off bench |
| Cells | about 30,000 (ceiling 60,000) | 41,458 at synthesis, 38,386 without buffers and ties | sign-off size |
| Utilization, base | 42% | 41.9% (routed, cells and macros over the core) | `make signoff` floorplan check |
| Outline | about 1.6 : 1 | 3190.56 × 2007.18 um (1.59 : 1) | Frozen outline |
| Strip | 48% after the strip | 66 rows (249.48 um), 47.9% | `make signoff` floorplan check |
| Global-route overflow | none left to the router | 8, in single tiles; router finished with 0 violations | Frozen outline |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing on TopMetal2 | sign-off routing, TopMetal2 check |
| Static IR drop | 3% per rail | 0.054% VDD, 0.071% VSS, fed only where TopMetal2 straps 200 um apart cross the TopMetal1 pins | sign-off ir |
| DRC and LVS | clean, no waiver | 0 DRC markers (862 rules, no density check), LVS clean; SRAMs as black boxes | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | sign-off coverage (CI) |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | sign-off mutants (CI) |
| SRAM clock lead | 0.5 to 0.8 ns | 0.550 to 0.728 ns at slow, 15 of 15 | `make clock-insertion` on the extracted layout |
| ctrl tree against core tree | within 0.2 ns | 0.128 ns worst at slow, 0.049 ns at fast | `make clock-insertion` on the extracted layout |
| Scan | 8 chains, every flop | 7 × 995 core_clk + 104 ctrl_clk; flush passes on the routed netlist | `make signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (base) | `make signoff` at d615c96 |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC; pins against the base | all written and checked for both outlines; 409 of 409 strip pins in the base's place | `make handoff` at 64ac072 |
| Strip revision | every target above | SIGNOFF PASS; setup +0.376 ns, hold +0.057 ns, 47.8%, IR 0.043% VDD and 0.079% VSS, leads 0.585 to 0.730 ns, crossings within 0.092 ns | `make signoff FLOW_VARIANT=strip` at 6fef9cb |

The block is one flat level with no partition, so flat timing across a
hierarchy does not apply; the sign-off run times every path flat. The SDC sets
no slew limit on clock paths, so no separate clock-slew check is run.
The IR figure counts the block's own grid only, from the TopMetal2 crossings
that the integration notes ask for; the chip's grid comes on top. Cells are
41,458 against the planned 30,000; the function is whole at LANES 3, as the run
records explain. The sign-off command reads the specification's cell figure of
60,000 as the planned count and checks against 90,000, which `signoff/pending`
lists as the one open row (`lock_cells`); the block is under 45,000, the ceiling
that 30,000 planned cells would give, either way.

What the runs leave unchecked: the DRC decks ran without a density check, and
the SRAMs are the kit's black boxes in DRC and LVS. The sign-off's RTL check
rests on 20,000 random cycles for 125 of 25,624 compare points (lane accumulator
bits), which it notes as not a full proof; the equivalence check in CI proves
the placed netlist equal to the RTL with `scan_en` at 0. The mutants that survive, and why no test at the
ports can see them, are listed in the run records.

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
`signoff run --early` on the placed DEF; the floorplan, TopMetal2, outline and
hand-off checks on deliberately bad inputs; and the four-state reset simulation. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the base from the RTL to GDS (about two minutes),
runs `signoff run signoff/psch.toml` on it (about an hour), and then the
project's own checks of what the command does not measure: utilization, pin
sides and macro placement on the routed DEF, the clock-insertion targets on the
extracted layout, TopMetal2 spacing on the GDS, the scan flush on the routed
netlist, the four-state reset simulation and the pin comparison of both
outlines. Last, `make handoff` writes the hand-off views into
`build/handoff/REVISION` and checks the set. `FLOW_VARIANT=strip` selects the
other revision, whose pin comparison needs the base routed first.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make final`, `make clock-insertion`, `make grt-trial`, `make slack`,
`make picture`, `make picture-final`, `make views` and `make handoff`.

Build results go to `build/`, which may be a link to a cache folder.
