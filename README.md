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
66 rows (249.48 um) in the south. A derivative, `deep`, holds the bin store in
five 1024x64 SRAMs (10 SRAMs in all) in a die of 3039.36 × 1912.68 um, with
spare cells for metal-only changes. Its revision `deep-eco` adds a bin
saturation flag, STATUS bit 7 SAT, in metal only with 21 of those spares.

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

Release 1.4 (commit e831791) is the derivative's revision `deep-eco`: release
1.3 with STATUS bit 7 SAT, set when a bin write after a dwell's first slot is
clamped at 65,535. It is made in metal only on release 1.3's routed layout from
21 spare cells, with every cell, pin, the outline, the grid and the clock tree
kept. It was built from an empty build folder, with release 1.0's and release
1.3's routed netlists (and 1.3's DEF) checked against their records first, and
signed off with the release bars. Each row names its run and the sign-off check,
or the own step in code type, that measured it, and the lines are in the
[release run's excerpt](runs/psch-deep-eco-release.txt). The change's record is
[*Bin saturation flag in metal only*](runs/sat-flag.rst). Release 1.3 (commit
a044298, [record](runs/release-1.3.rst)), release 1.1 (commit 91ac1da,
[record](runs/release-1.1.rst)) and release 1.2, the speed grade at 135 MHz
(commit a96ff7b, [record](runs/release-1.2.rst)), stay current.

| Run | Target | Specification | Release 1.4 (`deep-eco`) | Check |
|---|---|---|---|---|
| [1.4] | Core clock | 8.51 ns, setup at slow, 5% OCV | +0.827 ns, TNS 0 | slack |
| [1.4] | Scan shift | 20 ns, `scan_en` timed | +7.714 ns | slack, shift mode |
| [1.4] | Hold, every corner | ≥ 0 | +0.076 ns (fast) | slack |
| [1.4] | Throughput | ≤ 11 cycles a sample | 11 | bench, goals |
| [1.4] | Metal only | no cell added, removed, resized or moved | 0, 0, 0, 0 | frozen, goals |
| [1.4] | Kept from release 1.3 | ports, pins, pin order, outline, placement, base layers, clock tree, TopMetal1, TopVia1 | 0 changes | frozen |
| [1.4] | Nets rerouted | at most 70 (the plan's budget) | 49 | goals |
| [1.4] | Masks | differ only in Metal1 to Metal5 and Via1 to Via4 | Metal2 to Metal5, Via1 to Via4 | `masks` |
| [1.4] | Pins | every pin's shape and position | 409 of 409 kept | `pins` |
| [1.4] | Earlier netlists | SHA-256 of the 1.0 and 1.3 records | kept | `release_digest`, `derivative_digest` |
| [1.4] | Equivalence | final netlist against the patched RTL's synthesis | 6 of 6 items | equiv |
| [1.4] | Utilization | 41.5% to 42.0% | 820,415 um2, 41.93% | `floorplan` |
| [1.4] | Die | ≤ 5,960,000 um2 | 3039.36 × 1912.68 um, 5,813,323 um2 | goals |
| [1.4] | Static IR drop | 3% per rail | 0.064% VDD, 0.044% VSS (49.2 mW) | power, ir |
| [1.4] | DRC and LVS | clean, no waiver | 0 markers, clean | drc (main deck), lvs |
| [1.4] | Coverage | 90% of lines and branches | 99.4%, 99.0% | coverage |
| [1.4] | Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 75% (15 of 20), none drawn on the patch's lines | mutants |
| [1.4] | SRAM clock lead | 0.75 to 1.2 ns at slow, ≥ 0.30 ns at fast | 0.886 to 1.064 ns, 0.374 to 0.462 ns | `clock_insertion` |
| [1.4] | Scan | 8 chains, every functional flop | 7 × 947 core_clk, 104 ctrl_clk, flushed on the routed netlist | `scan_flush` |
| [1.4] | Spares | used ones as listed, the rest tied | 21 used in 4 islands, the other 254 gates and flops tied | `spares` |
| [1.4] | Sign-off | SIGNOFF PASS with the release bars | PASS, 31 passed, 20 of 20 own steps | `make signoff`, `--release` |

[1.4]: runs/release-1.4.rst

## Closed and open

Both revisions of releases 1.0, 1.1 and 1.2, the derivative of release 1.3 and
its metal-only revision of release 1.4 are signed off with the release bars, and
nothing is pending or failing. Release 1.4 holds every target of the change, and
its hand-off set is written and checked. The checkout still rebuilds release 1.0
with the routed netlists of its [record](runs/release-1.0.rst), release 1.3 with
the routed netlist and DEF of its record, and releases 1.1 and 1.2 with the
routed netlists and DEFs of theirs. [*Pinyon-PSCH release
history*](runs/history.rst), [*Bin saturation flag in metal
only*](runs/sat-flag.rst), [*Derivative with 1024-word bin banks
closure*](runs/deep-1024.rst), [*Speed grade 135 MHz
closure*](runs/speed-grade-135.rst) and [*Pinyon-PSCH runs*](runs/README.rst)
give the changes, the paths and the run table. These items stay open, and none
fails. The SAT tests judge a START or ABORT only within its write's window, so
the set-wins rule at the edge of an accepted START and the aborted dwell's last
write (29 edges, measured on the RTL) are not tested to the edge, and the mutant
draw put no mutant on a line of the SAT patch. The carries that the change taps
were matched by random states and are proved only by the equivalence check of
the whole change. The unused spares are not tested. The locked testbench misses
one mutant of the derivative's bin store (the write address cut to 9 bits), which
the bin store's own unit test kills. DRC ran without the density rules, so the
chip's fill and density run must cover the block. The release runs ran the main
DRC deck (590 rules). The record runs of releases 1.1 to 1.3 ran all 862 rules on
layouts with the release's DEF, and a partial run at 47c3165 ran them on release
1.4's change, with 0 markers. The SRAMs are black boxes in DRC and LVS. The RTL check rests on
random cycles for the lane accumulator bits, which is not a full proof. For
releases 1.0 to 1.2, synthesis reads the kit's newer cell Liberty, with which
release 1.1's base re-timed at 0.35 ns less setup slack, so it maps against
slower cells than the flow and sign-off time (the derivative's synthesis reads
the flow's). In their 512x64 read path two gates (its load enable) stand between
DOUT and the capture register, which the plan's budget allows and sign-off
times. The IR figure counts the block's own grid only.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off's RTL and bench checks, synthesis, placement and early
sign-off of releases 1.0 and 1.2 and of the derivative (with its spare
census), the equivalence check and scan flush of the
placed netlist, release 1.1's and release 1.4's patched benches, the checks on
bad inputs and the four-state reset simulation, and ends with `N passed, N failed`.

`make signoff` builds a revision from the RTL to GDS, signs it off, runs the
project's own checks and writes the hand-off views into
`build/handoff/REVISION`. `FLOW_VARIANT` selects the revision, and
`SIGNOFF_ARGS=--release` signs off with the release bars.

| `FLOW_VARIANT` | Release | Outline |
|---|---|---|
| `base` (default), `strip` | 1.0 | base, strip |
| `base-eco`, `strip-eco` | 1.1 | base, strip |
| `fast`, `fast-strip` | 1.2 | base, strip |
| `deep` | 1.3 | the derivative's own |
| `deep-eco` | 1.4 | the derivative's own |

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
