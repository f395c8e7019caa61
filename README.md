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

**Release 1.1 is commit 91ac1da**; later commits change documents, run records and
comments only. It adds the WARM interrupt (bit 4 of
IRQ_STATUS and IRQ_ENABLE, set as STATUS.WARM rises) as an ECO on the routed
layouts of release 1.0, in both revisions. At that commit, from an empty build
folder, `make signoff FLOW_VARIANT=base-eco SIGNOFF_ARGS=--release` ended with
`SIGNOFF PASS psch-base-eco` (31 checks passed) and `make signoff
FLOW_VARIANT=strip-eco SIGNOFF_ARGS=--release` with `SIGNOFF PASS
psch-strip-eco` (31 passed), the frozen check against each revision's release 1.0
layout and the ECO's goals included, each with 12 of 12 own steps passed and the
hand-off set written and checked. Nothing is pending. Both rebuilt layouts of
release 1.0 kept the SHA-256 of their routed netlists from the release 1.0 record.
The release record (*Pinyon-PSCH release 1.1*) gives the verdicts, the figures and
the digests, and the run record *WARM interrupt ECO* the edit itself.

What release 1.1 changes from release 1.0: the register bit (*Pinyon-PSCH
interface*), 13 cells in former filler sites of each revision (two scan flops and
eleven gates; no start cell moved or removed, 41 and 40 nets with new wires), scan
chain 0 from 995 to 997 flops, and the timing views, whose values move by at most
0.020 ns. The pins, the outline, the abstract (the same SHA-256 as release 1.0's)
and the power grid stay. The RTL, testbench and constraints of release 1.0 are
unchanged in the checkout: the change lives in the patches and the script in
`eco/`. `make signoff SIGNOFF_ARGS=--release` and `make signoff FLOW_VARIANT=strip
SIGNOFF_ARGS=--release` still rebuild and sign off release 1.0 (commit 801b85f,
*Pinyon-PSCH release 1.0*): at 91ac1da they gave `SIGNOFF PASS psch-base` (30
passed) and `SIGNOFF PASS psch-strip` (31 passed) with 10 of 10 own steps each, and
the routed netlists, abstracts and, dated as release 1.0's, the GDS files of its
release record.

Closed: both revisions of both releases signed off; the ECO frozen against release
1.0 with its goals met; the hand-off sets written and checked. Open: nothing fails;
what the runs leave unchecked is listed below.

What a new user's run shows: the sign-off's lock check compares the limits file with
the locked copy beside the checkout, which a checkout on its own does not have, so
it is not applicable there and the verdict counts one check fewer (release 1.0: 29
and 30 passed; release 1.1: 30 and 30). A run of the strip revision, or of the strip
ECO, in an empty build folder lays out the base first, as an extra own step
(`layout_base`), so it counts 11 steps for release 1.0 and 13 for release 1.1; the
release runs above started the strip once the base's layout was written.

The RTL is frozen at commit 2b970e5, and the outline at a die of
3190.56 × 2007.18 um with a strip of 66 rows (249.48 um); the specification
derives both. Each revision's routed netlist is proved equal to its synthesized
netlist by the sign-off (with `scan_en` at 0): release 1.0's to the synthesized
RTL, release 1.1's to the synthesized patched RTL. `make handoff` writes the GDS,
an abstract LEF, netlists, SPEF for three corners, SDC for both modes, a Liberty
model for each mode and corner and the scan chain order, and checks the set; the
integration notes describe them.

Figures of release 1.1, from the release runs at 91ac1da:

| Target | Specification | Base | Strip revision | Run |
|---|---|---|---|---|
| Core clock | 8.51 ns | setup +0.953 ns (slow, functional), TNS 0 | +1.026 ns | sign-off slack |
| Scan shift | 20 ns, `scan_en` timed | setup +7.691 ns | +8.207 ns | sign-off slack, shift mode |
| Hold, every corner | ≥ 0 | +0.056 ns (fast) | +0.075 ns | sign-off slack |
| Throughput | ≤ 15.29 cycles a sample | 11 | 11 | sign-off bench |
| Cells | ceiling 60,000 (about 30,000 estimated) | 41,222 at synthesis of the patched RTL, 38,197 without buffers and ties | same netlist | sign-off size |
| Utilization | 42%, and 48% after the strip | 41.9% | 47.9% | `make signoff` floorplan check |
| Die area | goal at most 6,404,100 um2 | 6,404,028 um2 (3190.56 × 2007.18 um) | 5,608,047 um2 (3190.56 × 1757.70 um) | sign-off goals |
| Pins | north, west and east pins as the base's | 409 of 409 kept against release 1.0's base | 409 of 409 kept | hand-off pin comparison |
| ECO: start cells | none moved or removed | 0 moved, 0 removed; ports, pins, pin order, outline and placement unchanged | same | sign-off frozen and goals |
| ECO: cells added | at most 18 (twice the patch's synthesized difference of 9) | 13 | 13 | sign-off goals |
| ECO: nets rerouted | at most 47 (the edit's 34 nets and one for each new cell) | 41 | 40 | sign-off goals |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | same | sign-off routing, TopMetal2 check |
| Static IR drop | 3% per rail | 0.051% VDD, 0.053% VSS | 0.055% VDD, 0.061% VSS | sign-off ir, fed where TopMetal2 straps 200 um apart cross the pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc (590 rules in the release runs, 862 in the first ECO runs at 3cad4d3; no density check; SRAMs as black boxes), lvs |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | same RTL | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | same RTL | sign-off mutants |
| SRAM clock lead | 0.5 to 0.8 ns at slow | 0.542 to 0.713 ns | 0.528 to 0.733 ns | `make clock-insertion` on the extracted layout |
| ctrl tree against core tree | within 0.2 ns | 0.092 ns worst | 0.053 ns worst | `make clock-insertion` on the extracted layout |
| Scan | 8 chains, every flop | 997 + 6 × 995 core_clk, 104 ctrl_clk; flush passes on the routed netlist | same | `make signoff` scan flush |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | `make signoff FLOW_VARIANT=base-eco` and `strip-eco` with `SIGNOFF_ARGS=--release` at 91ac1da |

The specification's `cells = 60000` is its ceiling, twice the requirements'
estimate of about 30,000 cells, since synthesis settings alone move the count by
about half. The sign-off command reads that figure as the planned size and allows
1.5 times it (90,000 cells). Release 1.0 has 41,458 cells at synthesis, which the
plan's section *Sizing* gives by unit as the corrected planned size at LANES 3; the
function is whole at that value. Flat synthesis of the patched RTL gives 41,222,
since a small change restructures the whole netlist; the ECO itself adds 13 cells
to each routed layout.

The block is one flat level with no partition, so flat timing across a hierarchy
does not apply; the sign-off run times every path flat. The SDC sets no slew limit
on clock paths, so no separate clock-slew check is run. The IR figure counts the
block's own grid only, from the TopMetal2 crossings that the integration notes ask
for; the chip's grid comes on top.

What the runs leave unchecked: the DRC decks ran without a density check, and
the SRAMs are the kit's black boxes in DRC and LVS. The release runs' DRC ran the
kit's main deck (590 rules) without its extra rules, which the sign-off leaves out
of a release of over 10,000 cells; the record runs of release 1.1 at 6c93f4d ran all
862 on ECO layouts with the same DEF. The sign-off's RTL check rests on 20,000
random cycles for 121 of 25,630 compare points in the base (126 in the strip
revision; lane accumulator bits), which it notes as not a full proof; the
equivalence check in CI proves the placed netlist of release 1.0 equal to its RTL
with `scan_en` at 0, and the sign-off's equivalence check proves each ECO layout
equal to the synthesized patched RTL. The mutant draw put no mutant into the new
WARM logic; faults planted there by hand were caught (run record *WARM interrupt
ECO*). The mutants that survive, and why no test at the ports can see them, are
listed in the run records.

## Documents

- `doc/plan.rst`: the specification, with the data flow, number formats,
  clocking and resets, timing budget, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests or
  runs that cover them.
- `runs/README.rst`: the run table and records.
- `runs/release-1.0.rst` and `runs/release-1.1.rst`: the release records of both
  revisions.
- `runs/eco-warm-irq.rst`: the ECO of release 1.1, cell by cell.
- `eco/`: the patches of release 1.1, the ECO script and its sign-off steps.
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
`signoff run --early` on the placed DEF; the patched testbench of release 1.1
(`make eco-bench`: `signoff run signoff/psch-base-eco.toml --only lock,design,bench`
on the patched copy); the floorplan, TopMetal2, outline and hand-off checks on
deliberately bad inputs; and the four-state reset simulation. It ends with a line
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

`make signoff FLOW_VARIANT=base-eco` and `FLOW_VARIANT=strip-eco` sign off the
revisions of release 1.1 (`eco/signoff.sh`). Each rebuilds the revision's release
1.0 layout and checks its routed netlist against the digest of the release 1.0
record, applies the patches in `eco/` to a copy of the sources in `build/eco/src`
and synthesizes it, runs the ECO script on the routed layout (`make eco-layout`,
under half a minute), signs off with `signoff/psch-base-eco.toml` or
`signoff/psch-strip-eco.toml`, which freeze the ports, pins, pin order, outline
and placement against the release 1.0 layout, and ends with the own checks and
the hand-off views, as above, with the four-state simulation on the patched RTL.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make final`, `make clock-insertion`, `make grt-trial`, `make slack`,
`make picture`, `make picture-final`, `make picture-eco`, `make views`,
`make handoff`, `make eco-source`, `make eco-synth` and `make eco-layout`.

Build results go to `build/`, which may be a link to a cache folder.
