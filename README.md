# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem. It correlates the 7.68 MS/s sample stream
with the primary synchronization code, applies four frequency-error hypotheses
(±1.5 and ±4.5 kHz), accumulates energy for each of the 5,120 sample positions
of a slot over a dwell of 1 to 60 slots, and reports the eight strongest peaks
over a valid/ready stream. Software controls it over an AXI4-Lite slave. The
block is one flat level, `psch`, in IHP SG13G2 at 117.5 MHz, with 15 SRAMs. It
is delivered in two outlines, the base with a die of 3190.56 × 2007.18 um and
the strip revision, which leaves out a strip of 66 rows (249.48 um) in the
south.

The specification, [*Pinyon-PSCH design plan*](doc/plan.rst), gives the data
flow, number formats, clocking and resets, timing budget, sizing and floorplan.
[*Pinyon-PSCH interface*](doc/interface.rst) gives the ports, the registers and
the outcome wherever requests meet. [*Pinyon-PSCH design review*](doc/design_review.rst)
lists the review findings with their fixes and the tests or runs that cover
them, and [*Pinyon-PSCH integration notes*](doc/integration.rst) describe the
hand-off views for the chip.

![Routed base outline](runs/psch-base-routed.png)

The picture shows the routed base (Metal2 to Metal5 and the TopMetal1 supply
straps): the logic band in the north, the ten bin banks and the five
segment-store SRAMs in the macro field, and the empty strip in the south.
`runs/psch-strip-routed.png` shows the strip revision, and
`runs/psch-base-placed.png` the placed cells of an earlier outline.

## Results

The current release is 1.1, commit 91ac1da. The commits after it change
documents, run records and comments only. Release 1.1 adds the WARM interrupt
(bit 4 of IRQ_STATUS and IRQ_ENABLE, set as STATUS.WARM rises) as an ECO on the
routed layouts of release 1.0, in both revisions. Both ECO revisions were built
from an empty build folder at 91ac1da and signed off with the release bars. Each
row below names its run, with the record and the commit, and the check or own
step of that run that measured the result. The check lines of the runs are in
[runs/psch-base-eco-release.txt](runs/psch-base-eco-release.txt) and
[runs/psch-strip-eco-release.txt](runs/psch-strip-eco-release.txt).

| Run | Target | Specification | Base | Strip revision | Check |
|---|---|---|---|---|---|
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Core clock | 8.51 ns | setup +0.953 ns (slow, functional), TNS 0 | +1.026 ns | sign-off slack |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Scan shift | 20 ns, `scan_en` timed | setup +7.691 ns | +8.207 ns | sign-off slack, shift mode |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Hold, every corner | ≥ 0 | +0.056 ns (fast) | +0.075 ns | sign-off slack |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Throughput | ≤ 15.29 cycles a sample | 11 | 11 | sign-off bench |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Cells | ceiling 60,000 (about 30,000 estimated) | 41,222 at synthesis of the patched RTL, 38,197 without buffers and ties | same netlist | own step `synth_patched` |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Utilization | 42%, and 48% after the strip | 41.9% | 47.9% | own step `floorplan` |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Die area | goal at most 6,404,100 um2 | 6,404,028 um2 (3190.56 × 2007.18 um) | 5,608,047 um2 (3190.56 × 1757.70 um) | sign-off goals |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Pins | north, west and east pins as the base's | 409 of 409 kept against release 1.0's base | 409 of 409 kept | hand-off pin comparison |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | ECO start cells | none moved or removed | 0 moved and 0 removed, with ports, pins, pin order, outline and placement unchanged | same | sign-off frozen and goals |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | ECO cells added | at most 18 (twice the patch's synthesized difference of 9) | 13 | 13 | sign-off goals |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | ECO nets rerouted | at most 47 (the edit's 34 nets and one for each new cell) | 41 | 40 | sign-off goals |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | same | sign-off routing, own step `topmetal2` |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Static IR drop | 3% per rail | 0.051% VDD, 0.053% VSS | 0.055% VDD, 0.061% VSS | sign-off ir, fed where TopMetal2 straps 200 um apart cross the pins |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc (main deck, 590 rules) and lvs |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | same RTL | sign-off coverage |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | same RTL | sign-off mutants |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | SRAM clock lead | 0.5 to 0.8 ns at slow | 0.542 to 0.713 ns | 0.528 to 0.733 ns | own step `clock_insertion` on the extracted layout |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | ctrl tree against core tree | within 0.2 ns | 0.092 ns worst | 0.053 ns worst | own step `clock_insertion` on the extracted layout |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Scan | 8 chains, every flop | 997 + 6 × 995 core_clk, 104 ctrl_clk, flush passed on the routed netlist | same | own step `scan_flush` |
| [Release 1.1, 91ac1da](runs/release-1.1.rst) | Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 passed, 12 of 12 own steps | SIGNOFF PASS, 31 passed, 12 of 12 own steps | `make signoff FLOW_VARIANT=base-eco` and `strip-eco` with `SIGNOFF_ARGS=--release` |

## Closed and open

Both revisions of release 1.0 and of release 1.1 are signed off with the release
bars, and nothing is pending or failing. The ECO of release 1.1 is frozen
against each revision's release 1.0 layout with its goals met, and the hand-off
sets of both releases are written and checked. This checkout still rebuilds
release 1.0 (commit 801b85f) with the routed netlists of its
[release record](runs/release-1.0.rst).
[*Pinyon-PSCH release history*](runs/history.rst) gives what each release
changed, its verdicts and its notes, and [*Pinyon-PSCH runs*](runs/README.rst)
gives the run table and the record of each run that decided something. The runs
leave these items open, none of which fails:

- The DRC decks ran without a density check, so the chip's fill and density
  run must cover the block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The release runs' DRC ran the kit's main deck (590 rules) without its extra
  rules, which the sign-off leaves out of a release of over 10,000 cells. All
  862 rules ran in the first ECO runs at 3cad4d3 and in the record runs of
  release 1.1 at 6c93f4d, on ECO layouts with the same DEF.
- The sign-off's RTL check rests on 20,000 random cycles for 121 of 25,630
  compare points in the base (126 in the strip revision, lane accumulator
  bits), which it notes as not a full proof. The equivalence check in CI proves
  the placed netlist of release 1.0 equal to its RTL with `scan_en` at 0, and the
  sign-off's equivalence check proves each ECO layout equal to the synthesized
  patched RTL.
- The mutant draw put no mutant into the new WARM logic. Faults planted there
  by hand were caught (run record [*WARM interrupt ECO*](runs/eco-warm-irq.rst),
  section *What was not checked*). The mutants that survive, and why no test
  at the ports can see them, are listed in *Pinyon-PSCH runs*, section
  *Mutants*.
- The IR figure counts the block's own grid only, from the TopMetal2 crossings
  that the integration notes ask for. The chip's grid comes on top.

## Build and test

The test command is

    make ci

which `.ci/run` calls. It runs these steps in turn and ends with a line
`N passed, N failed`:

- the model's self-test,
- `signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`,
- synthesis,
- the flow through global placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply,
  and then holds the placed design to the floorplan and scan targets,
- the equivalence check of the placed and stitched netlist against the RTL
  (`make equivalence-placed`),
- the scan flush through all eight chains,
- `signoff run --early` on the placed DEF,
- the patched testbench of release 1.1 (`make eco-bench`, which runs
  `signoff run signoff/psch-base-eco.toml --only lock,design,bench` on the
  patched copy),
- the floorplan, TopMetal2, outline and hand-off checks on deliberately bad
  inputs,
- the four-state reset simulation.

`make signoff` rebuilds the base from the RTL to GDS (about two minutes) and
runs `signoff run signoff/psch.toml` on it (about an hour). It then runs the
project's own checks of what the command does not measure: utilization, pin
sides and macro placement on the routed DEF, the clock-insertion targets on the
extracted layout, TopMetal2 spacing on the GDS, the scan flush on the routed
netlist, the four-state reset simulation and the pin comparison of both
outlines. Last, `make handoff` writes the GDS, an abstract LEF, netlists, SPEF
for three corners, SDC for both modes, a Liberty model for each mode and corner
and the scan chain order into `build/handoff/REVISION`, and checks the set.
`FLOW_VARIANT=strip` selects the other revision, which is signed off with
`signoff/psch-strip.toml`. That configuration also freezes its ports and pins
against the base's routed layout, so the base is built first when it is
missing. The RTL, testbench and constraints in the checkout are those of
release 1.0, so `make signoff` and `make signoff FLOW_VARIANT=strip` build
release 1.0, and `SIGNOFF_ARGS=--release` signs it off with the release bars.

`make signoff FLOW_VARIANT=base-eco` and `FLOW_VARIANT=strip-eco` sign off the
revisions of release 1.1 (`eco/signoff.sh`). Each rebuilds the revision's release
1.0 layout and checks its routed netlist against the digest of the release 1.0
record. It then applies the patches in `eco/` to a copy of the sources in
`build/eco/src` and synthesizes it, and runs the ECO script on the routed layout
(`make eco-layout`, under half a minute). It signs off with
`signoff/psch-base-eco.toml` or `signoff/psch-strip-eco.toml`, which freeze the
ports, pins, pin order, outline and placement against the release 1.0 layout,
and ends with the own checks and the hand-off views as above, with the
four-state simulation on the patched RTL.

Your own checkout will count a little differently from the release runs. The
sign-off's lock check compares the limits file with the locked copy beside the
checkout, which a checkout on its own does not have, so the check is not
applicable and the verdict counts one check fewer (29 and 30 passed for
release 1.0, 30 and 30 for release 1.1). A run of the strip revision, or of the
strip ECO, in an empty build folder lays out the base first as an extra own
step (`layout_base`), so it counts 11 own steps for release 1.0 and 13 for
release 1.1. The release runs started the strip once the base's layout was
written.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make final`, `make clock-insertion`, `make grt-trial`, `make slack`,
`make picture`, `make picture-final`, `make picture-eco`, `make views`,
`make handoff`, `make eco-source`, `make eco-synth` and `make eco-layout`.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs these installed commands: `signoff` (the sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD
(for pictures), Python 3 with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS`
from `signoff` counts as signed off. `tools/README.rst` gives the versions and
which tool runs each step.
