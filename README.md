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
`runs/psch-strip-routed.png` shows the strip revision, and
`runs/psch-base-placed.png` the placed cells of an earlier outline.

## Status

**Release 1.0 is commit 801b85f.** At that commit both revisions were rebuilt
from the RTL in an empty build folder and signed off with the release bars:
`make signoff SIGNOFF_ARGS=--release` ended with `SIGNOFF PASS psch-base`
(30 checks passed, 4 not applicable) and `make signoff FLOW_VARIANT=strip
SIGNOFF_ARGS=--release` with `SIGNOFF PASS psch-strip` (31 passed, 3 not
applicable, the frozen check of its ports and pins against the base's routed
layout included), each with 10 of 10 own steps passed, the hand-off views
included. Nothing is pending. The release record (*Pinyon-PSCH release 1.0*) gives
both revisions' figures, the SHA-256 of their GDS, routed netlist and abstract,
and a second build of the base from an empty folder with the same digests. The
figures below come from these two runs and equal those of the closure runs at
4094689, which wrote the record (run record *Closure of both revisions*).

Closed: both revisions signed off, the strip revision frozen against the base,
`scan_en` timed in the shift mode, the die-area goal met, the hand-off set written
and checked for both. Open: nothing fails; what the runs leave unchecked is listed
below.

The RTL is frozen at commit 2b970e5. The outline is frozen at a die of
3190.56 × 2007.18 um, with a strip of 66 rows (249.48 um); the specification
derives both. Each revision's routed netlist is proved equal to the same
synthesized netlist by the sign-off (with `scan_en` at 0), so the two revisions
have the same function. `make handoff` writes the GDS, an abstract LEF, netlists,
SPEF for three corners, SDC for both modes, a Liberty model for each mode and
corner and the scan chain order, and checks the set; the integration notes
describe them.

| Target | Specification | Base | Strip revision | Run |
|---|---|---|---|---|
| Core clock | 8.51 ns | setup +0.953 ns (slow, functional), TNS 0 | +1.026 ns | sign-off slack |
| Scan shift | 20 ns, `scan_en` timed | setup +7.691 ns | +8.207 ns | sign-off slack, shift mode |
| Hold, every corner | ≥ 0 | +0.056 ns (fast) | +0.075 ns | sign-off slack |
| Throughput | ≤ 15.29 cycles a sample | 11 | 11 | sign-off bench |
| Cells | ceiling 60,000 (about 30,000 estimated) | 41,458 at synthesis, 38,386 without buffers and ties | same netlist | sign-off size |
| Utilization | 42%, and 48% after the strip | 41.9% | 47.9% | `make signoff` floorplan check |
| Die area | goal at most 6,404,100 um2 | 6,404,028 um2 (3190.56 × 2007.18 um) | 5,608,047 um2 (3190.56 × 1757.70 um) | sign-off goals |
| Pins of the strip revision | north, west and east pins as the base's | | 0 changes in ports, pins and pin order; 409 of 409 pins compared | sign-off frozen, hand-off pin comparison |
| Global-route overflow | none left to the router | 20 | 8 | flow's last global route |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | same | sign-off routing, TopMetal2 check |
| Static IR drop | 3% per rail | 0.051% VDD, 0.053% VSS | 0.055% VDD, 0.061% VSS | sign-off ir, fed where TopMetal2 straps 200 um apart cross the pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc (862 rules at 4094689, 590 in the release runs; no density check; SRAMs as black boxes), lvs |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | same RTL | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 75% (15 of 20) | same RTL | sign-off mutants |
| SRAM clock lead | 0.5 to 0.8 ns at slow | 0.542 to 0.713 ns | 0.528 to 0.733 ns | `make clock-insertion` on the extracted layout |
| ctrl tree against core tree | within 0.2 ns | 0.092 ns worst | 0.051 ns worst | `make clock-insertion` on the extracted layout |
| Scan | 8 chains, every flop | 7 × 995 core_clk + 104 ctrl_clk; flush passes on the routed netlist | same | `make signoff` scan flush |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | `make signoff SIGNOFF_ARGS=--release` at 801b85f |

The specification's `cells = 60000` is its ceiling, twice the requirements'
estimate of about 30,000 cells, since synthesis settings alone move the count by
about half. The sign-off command reads that figure as the planned size and allows
1.5 times it (90,000 cells). The block has 41,458 cells at synthesis, which the
plan's section *Sizing* gives by unit as the corrected planned size at LANES 3; the
function is whole at that value.

The block is one flat level with no partition, so flat timing across a hierarchy
does not apply; the sign-off run times every path flat. The SDC sets no slew limit
on clock paths, so no separate clock-slew check is run. The IR figure counts the
block's own grid only, from the TopMetal2 crossings that the integration notes ask
for; the chip's grid comes on top.

What the runs leave unchecked: the DRC decks ran without a density check, and
the SRAMs are the kit's black boxes in DRC and LVS. The release runs' DRC ran the
kit's main deck (590 rules) without its extra rules, which the sign-off leaves out
of a release of over 10,000 cells; the closure runs ran all 862 on layouts with the
same DEF and netlist. The sign-off's RTL check
rests on 20,000 random cycles for 123 of 25,624 compare points in the base (126
in the strip revision; lane accumulator bits), which it notes as not a full proof;
the equivalence check in CI proves the placed netlist equal to the RTL with
`scan_en` at 0. The mutants that survive, and why no test at the ports can see
them, are listed in the run records.

## Documents

- `doc/plan.rst`: the specification, with the data flow, number formats,
  clocking and resets, timing budget, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests or
  runs that cover them.
- `runs/README.rst`: the run table and records.
- `runs/release-1.0.rst`: the release record of both revisions.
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
and stitched netlist against the RTL (`make equivalence-placed`); the scan flush through all eight chains;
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
other revision, which is signed off with `signoff/psch-strip.toml`: that
configuration also freezes its ports and pins against the base's routed layout,
so the base is built first when it is missing.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make final`, `make clock-insertion`, `make grt-trial`, `make slack`,
`make picture`, `make picture-final`, `make views` and `make handoff`.

Build results go to `build/`, which may be a link to a cache folder.
