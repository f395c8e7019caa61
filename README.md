# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem. It correlates the 7.68 MS/s sample stream
with the primary synchronization code, applies four frequency-error hypotheses
(±1.5 and ±4.5 kHz), accumulates energy for each of the 5,120 sample positions
of a slot over a dwell of 1 to 60 slots, and reports the eight strongest peaks
over a valid/ready stream. Software controls it over an AXI4-Lite slave. The
block is one flat level, `psch`, in IHP SG13G2 with 15 SRAMs, at 117.5 MHz and
in a speed grade at 135 MHz. Each is delivered in two outlines, the base with a
die of 3190.56 × 2007.18 um and the strip revision, which leaves out a strip of
66 rows (249.48 um) in the south.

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
`runs/psch-base-placed.png` the placed cells of an earlier outline. The routed
revisions of the speed grade are `runs/psch-fast-routed.png` and
`runs/psch-fast-strip-routed.png`.

## Results

Two releases are current. Release 1.1 (commit 91ac1da) runs at 117.5 MHz; its
figures are in its record, [*Pinyon-PSCH release 1.1*](runs/release-1.1.rst).
Release 1.2 (commit a96ff7b) is the speed grade at 135 MHz: the function of
release 1.1, the WARM interrupt included, in the same dies and pins, laid out
anew from the RTL synthesized for 7.40 ns in the revisions `fast` and
`fast-strip`. The commits after a96ff7b change documents and run records only.
Both revisions were built from an empty build folder at a96ff7b and signed off
with the release bars. Each row below names its run and the check or own step
of that run that measured the result; the check lines are in
[runs/psch-fast-release.txt](runs/psch-fast-release.txt) and
[runs/psch-fast-strip-release.txt](runs/psch-fast-strip-release.txt).

| Run | Target | Specification | Base (`fast`) | Strip revision (`fast-strip`) | Check |
|---|---|---|---|---|---|
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Core clock | 7.40 ns (135 MHz), setup at slow with 5% OCV | setup +0.259 ns (slow, functional), TNS 0 | +0.229 ns | sign-off slack |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Scan shift | 20 ns, `scan_en` timed | setup +7.724 ns | +8.065 ns | sign-off slack, shift mode |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Hold, every corner | ≥ 0 | +0.049 ns (fast) | +0.049 ns | sign-off slack |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Throughput | goal at most 11 cycles a sample | 11 | 11 | sign-off bench and goals |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Cells | ceiling 60,000 (about 30,000 estimated) | 40,956 at synthesis for 7.40 ns, 38,327 without buffers and ties | same netlist | sign-off size |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Utilization | 42%, and 48% after the strip; at most 886,870 um2 of cells | 882,386 um2, 41.9% (47.9% after the strip) | 881,114 um2, 47.9% | own step `floorplan` |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Die | release 1.0's, goal at most 6,404,100 um2 | 3190.56 × 2007.18 um, 0 changes | 3190.56 × 1757.70 um, 0 changes | sign-off frozen (outline) and goals |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Pins | release 1.0's positions and layers | 0 changes in ports, pins and pin order; 409 of 409 kept against release 1.0's base | same | sign-off frozen, hand-off pin comparison |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Release 1.0 netlists | SHA-256 of the release 1.0 record | kept | kept | own step `release_digest` |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | same | sign-off routing, own step `topmetal2` |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Static IR drop | 3% per rail at the grade's activity | 0.061% VDD, 0.058% VSS (59.9 mW) | 0.061% VDD, 0.080% VSS (60.0 mW) | sign-off power and ir, fed where TopMetal2 straps 200 um apart cross the pins |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc (main deck, 590 rules) and lvs |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | same RTL | sign-off coverage |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | same RTL | sign-off mutants |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | SRAM clock lead | 0.75 to 1.2 ns at slow, at least 0.30 ns at fast | 0.845 to 1.128 ns, 0.353 to 0.468 ns | 0.770 to 0.994 ns, 0.360 to 0.434 ns | own step `clock_insertion` on the extracted layout |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | ctrl tree against core tree | within 0.2 ns | 0.082 ns worst | 0.094 ns worst | own step `clock_insertion` on the extracted layout |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Scan | 8 chains, every flop | 5 × 995 + 2 × 996 core_clk, 104 ctrl_clk; flush passed on the routed netlist | same counts | own step `scan_flush` |
| [Release 1.2, a96ff7b](runs/release-1.2.rst) | Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 passed, 12 of 12 own steps | SIGNOFF PASS, 31 passed, 13 of 13 own steps | `make signoff FLOW_VARIANT=fast` and `fast-strip` with `SIGNOFF_ARGS=--release` |

## Closed and open

Both revisions of releases 1.0, 1.1 and 1.2 are signed off with the release
bars, and nothing is pending or failing. Release 1.2 holds every target of the
speed grade: each revision is frozen against its release 1.0 die and pins, and
the hand-off sets are written and checked. This checkout still rebuilds release
1.0 with the routed netlists of its [release record](runs/release-1.0.rst), and
release 1.1 (`FLOW_VARIANT=base-eco` and `strip-eco`), whose release runs passed
again at fd59a6a with the routed netlists of its record.
[*Pinyon-PSCH release history*](runs/history.rst) gives what each release
changed, [*Speed grade 135 MHz closure*](runs/speed-grade-135.rst) the grade's
path classes and runs, and [*Pinyon-PSCH runs*](runs/README.rst) the run table.
These items stay open, none of which fails: the DRC decks ran without a density
check, so the chip's fill and density run must cover the block; the release
runs' DRC ran the kit's main deck (590 rules), and all 862 rules ran in the
record runs of releases 1.1 and 1.2 on layouts with the same DEF; the SRAMs are the
kit's black boxes in DRC and LVS; the sign-off's RTL check rests on random
cycles for the lane accumulator bits, which it notes as not a full proof;
synthesis reads the kit's newer standard-cell Liberty while the flow and
sign-off read the platform's, and the re-timing of release 1.1's base read
0.35 ns less setup slack with the newer one, so synthesis maps against slower
cells than sign-off times; in the 512x64 read path two gates (the capture
register's load enable) stand between DOUT and the capture register, which the
plan's budget allows for and sign-off times; and the IR figure counts the
block's own grid only.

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
- the speed grade's synthesis at 7.40 ns, its flow through global placement
  (`make flow-ci FLOW_VARIANT=fast`) and `signoff run --early` of
  `signoff/psch-fast.toml` on its placed DEF (`make fast-early`),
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

`make signoff FLOW_VARIANT=fast` and `FLOW_VARIANT=fast-strip` sign off the
revisions of release 1.2 (`fast/signoff.sh`). Each rebuilds the revision's
release 1.0 layout and checks its routed netlist against the digest of the
release 1.0 record, since the grade's frozen pins and outline start from it. It
then copies release 1.1's patched sources to `build/fast/src`, synthesizes them
for 7.40 ns (`make fast-synth`), lays the revision out with the grade's period
and SRAM clock window (`make final FLOW_VARIANT=fast`, about two minutes), and
signs off with `signoff/psch-fast.toml` or `signoff/psch-fast-strip.toml`, which
include the grade's limits and freeze ports, pins, pin order and outline against
the release 1.0 layout. The own checks and the hand-off views follow as above,
the clock-insertion check with the grade's window at both corners; the strip
revision also compares its pins with the grade's base.

Your own checkout will count a little differently from the release runs. The
sign-off's lock check compares the limits file with the locked copy beside the
checkout, which a checkout on its own does not have, so the check is not
applicable and the verdict counts one check fewer (29 and 30 passed for
release 1.0, 30 and 30 for release 1.1, 30 and 30 for release 1.2). A run of a
strip revision in an empty build folder lays out the base first as an extra own
step (`layout_base`, and `layout_grade_base` for release 1.2), so it counts 11
own steps for release 1.0, 13 for release 1.1 and 15 for release 1.2. The release runs started the strip once the base's layout was
written.

Other targets: `make cases` (test cases from the model), `make bench`
(the testbench runs), `make synth-report` (cells by unit), `make place`,
`make final`, `make clock-insertion`, `make grt-trial`, `make slack`,
`make picture`, `make picture-final`, `make picture-eco`, `make views`,
`make handoff`, `make eco-source`, `make eco-synth`, `make eco-layout`,
`make fast-source`, `make fast-synth`, `make fast-bench`, `make fast-retime`
and `make fast-early`.

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs these installed commands: `signoff` (the sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD
(for pictures), Python 3 with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS`
from `signoff` counts as signed off. `tools/README.rst` gives the versions and
which tool runs each step.
