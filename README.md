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

The [*Pinyon-PSCH design plan*](doc/plan.rst) is the specification.
[*Pinyon-PSCH interface*](doc/interface.rst) gives the ports and registers,
[*Pinyon-PSCH design review*](doc/design_review.rst) the review findings and
their tests, and [*Pinyon-PSCH integration notes*](doc/integration.rst) the
hand-off views and how each release is built.

![Routed base outline](runs/psch-base-routed.png)

The routed base (Metal2 to Metal5 and the TopMetal1 straps) has the logic band
in the north, the ten bin banks and five segment-store SRAMs in the macro field,
and the empty strip in the south. The other revisions' pictures are in `runs/`.

## Results

Release 1.1 (commit 91ac1da) runs at 117.5 MHz, and its figures are in
[*Pinyon-PSCH release 1.1*](runs/release-1.1.rst). Release 1.2 (commit a96ff7b)
is the speed grade at 135 MHz, with the function of release 1.1 in the same dies
and pins. Its revisions `fast` (base) and `fast-strip` were built anew from the
RTL synthesized for 7.40 ns in an empty build folder and signed off with the
release bars. Each row names its run and the sign-off check, or the own step in
code type, that measured it. Their lines are in the excerpts of the
[base](runs/psch-fast-release.txt) and [strip](runs/psch-fast-strip-release.txt)
release runs.

| Run | Target | Specification | Base | Strip | Check |
|---|---|---|---|---|---|
| [1.2] | Core clock | 7.40 ns, setup at slow, 5% OCV | +0.259 ns, TNS 0 | +0.229 ns | slack |
| [1.2] | Scan shift | 20 ns, `scan_en` timed | +7.724 ns | +8.065 ns | slack, shift mode |
| [1.2] | Hold, every corner | ≥ 0 | +0.049 ns (fast) | +0.049 ns | slack |
| [1.2] | Throughput | ≤ 11 cycles a sample | 11 | 11 | bench, goals |
| [1.2] | Cells | ceiling 60,000 (about 30,000 estimated) | 40,956 at synthesis, 38,327 without buffers and ties | same netlist | size |
| [1.2] | Utilization | 42%, 48% after the strip, ≤ 886,870 um2 | 882,386 um2, 41.9% (47.9% after the strip) | 881,114 um2, 47.9% | `floorplan` |
| [1.2] | Die | release 1.0's, ≤ 6,404,100 um2 | 3190.56 × 2007.18 um, 0 changes | 3190.56 × 1757.70 um, 0 changes | frozen, goals |
| [1.2] | Pins | release 1.0's positions and layers | 0 changes in ports, pins and order, 409 of 409 kept against 1.0's base | same | frozen, hand-off pins |
| [1.2] | Release 1.0 netlists | SHA-256 of the 1.0 record | kept | kept | `release_digest` |
| [1.2] | Signal layers | Metal1 to Metal5 | Metal2 to Metal5, none on TopMetal2 | same | routing, `topmetal2` |
| [1.2] | Static IR drop | 3% per rail at the grade's activity | 0.061% VDD, 0.058% VSS (59.9 mW) | 0.061%, 0.080% (60.0 mW) | power, ir, fed at TopMetal2 straps 200 um apart |
| [1.2] | DRC and LVS | clean, no waiver | 0 markers, clean | 0 markers, clean | drc (main deck, 590 rules), lvs |
| [1.2] | Coverage | 90% of lines and branches | 99.4%, 99.0% | same RTL | coverage |
| [1.2] | Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | same RTL | mutants |
| [1.2] | SRAM clock lead | 0.75 to 1.2 ns at slow, ≥ 0.30 ns at fast | 0.845 to 1.128 ns, 0.353 to 0.468 ns | 0.770 to 0.994 ns, 0.360 to 0.434 ns | `clock_insertion` |
| [1.2] | ctrl against core tree | within 0.2 ns | 0.082 ns | 0.094 ns | `clock_insertion` |
| [1.2] | Scan | 8 chains, every flop | 5 × 995 + 2 × 996 core_clk, 104 ctrl_clk, flushed on the routed netlist | same counts | `scan_flush` |
| [1.2] | Sign-off | SIGNOFF PASS with the release bars | PASS, 31 passed, 12 of 12 own steps | PASS, 31 passed, 13 of 13 own steps | `make signoff`, `--release` |

[1.2]: runs/release-1.2.rst

## Closed and open

Both revisions of releases 1.0, 1.1 and 1.2 are signed off with the release
bars, and nothing is pending or failing. Release 1.2 holds every target of the
grade, and its hand-off sets are written and checked. The checkout still
rebuilds release 1.0 from the routed netlists of its
[record](runs/release-1.0.rst), and release 1.1, whose release runs passed again
at fd59a6a. [*Pinyon-PSCH release history*](runs/history.rst),
[*Speed grade 135 MHz closure*](runs/speed-grade-135.rst) and
[*Pinyon-PSCH runs*](runs/README.rst) give the changes, the grade's paths and
the run table. These items stay open, and none fails. DRC ran without the
density rules, so the chip's fill and density run must cover the block. The
release runs ran the main DRC deck (590 rules), while the record runs of
releases 1.1 and 1.2 ran all 862 on layouts with the same DEF. The SRAMs are
black boxes in DRC and LVS. The RTL check rests on random cycles for the lane
accumulator bits, which is not a full proof. Synthesis reads the kit's newer
cell Liberty, with which release 1.1's base re-timed at 0.35 ns less setup
slack, so it maps against slower cells than the flow and sign-off time. In the
512x64 read path two gates (its load enable) stand between DOUT and the capture
register, which the plan's budget allows and sign-off times. The IR figure counts the
block's own grid only.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off's RTL and bench checks, synthesis, placement and early
sign-off of releases 1.0 and 1.2, the equivalence check and scan flush of the
placed netlist, release 1.1's patched bench, the checks on bad inputs and the
four-state reset simulation, and ends with `N passed, N failed`.

`make signoff` builds a revision from the RTL to GDS, signs it off, runs the
project's own checks and writes the hand-off views into
`build/handoff/REVISION`. `FLOW_VARIANT` selects the revision, and
`SIGNOFF_ARGS=--release` signs off with the release bars.

| `FLOW_VARIANT` | Release | Outline |
|---|---|---|
| `base` (default), `strip` | 1.0 | base, strip |
| `base-eco`, `strip-eco` | 1.1 | base, strip |
| `fast`, `fast-strip` | 1.2 | base, strip |

*Pinyon-PSCH integration notes*, section *Building the releases*, describes
each build, the counts that a checkout gives and the other targets.

## Tools

The project needs these installed commands: `signoff` (the sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and the steps
each runs, OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform,
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD (for pictures), Python 3
with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.
