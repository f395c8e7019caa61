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
spare cells for metal-only changes.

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

Release 1.3 (commit a044298) is the derivative `deep` at 117.5 MHz: release
1.1's function, the WARM interrupt included, with the bin store in five 1024x64
SRAMs, laid out anew in its own outline with 25 spare islands, and release 1.0's
pin names, edges, layers and order. It was built from an empty build folder and
signed off with the release bars. Each row names its run and the sign-off check,
or the own step in code type, that measured it, and the lines are in the
[release run's excerpt](runs/psch-deep-release.txt). Release 1.1 (commit 91ac1da,
[record](runs/release-1.1.rst)) and release 1.2, the speed grade at 135 MHz
(commit a96ff7b, [record](runs/release-1.2.rst), setup +0.259 and +0.229 ns at
7.40 ns), stay current.

| Run | Target | Specification | Derivative (`deep`) | Check |
|---|---|---|---|---|
| [1.3] | Core clock | 8.51 ns, setup at slow, 5% OCV | +0.827 ns, TNS 0 | slack |
| [1.3] | Scan shift | 20 ns, `scan_en` timed | +8.520 ns | slack, shift mode |
| [1.3] | Hold, every corner | ≥ 0 | +0.077 ns (fast) | slack |
| [1.3] | Throughput | ≤ 11 cycles a sample | 11 | bench, goals |
| [1.3] | Cells | ceiling 60,000 (about 30,000 estimated) | 39,052 at synthesis | size |
| [1.3] | Utilization | 41.5% to 42.0% | 820,415 um2, 41.93% | `floorplan` |
| [1.3] | Die | ≤ 5,960,000 um2 | 3039.36 × 1912.68 um, 5,813,323 um2 | goals |
| [1.3] | Pins | release 1.0's names, edges, layers and order | 0 changes in ports and pin order, 409 of 409 kept | frozen, hand-off pins |
| [1.3] | Release 1.0 netlists | SHA-256 of the 1.0 record | kept | `release_digest` |
| [1.3] | Signal layers | Metal1 to Metal5 | Metal2 to Metal5, none on TopMetal2 | routing, `topmetal2` |
| [1.3] | Static IR drop | 3% per rail | 0.064% VDD, 0.044% VSS (49.2 mW) | power, ir, fed at TopMetal2 straps 200 um apart |
| [1.3] | DRC and LVS | clean, no waiver | 0 markers, clean | drc (main deck), lvs |
| [1.3] | Coverage | 90% of lines and branches | 99.4%, 99.0% | coverage |
| [1.3] | Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 75% (15 of 20) | mutants, `bin_store` |
| [1.3] | SRAM clock lead | 0.75 to 1.2 ns at slow, ≥ 0.30 ns at fast | 0.886 to 1.066 ns, 0.374 to 0.463 ns | `clock_insertion` |
| [1.3] | ctrl against core tree | within 0.2 ns | 0.111 ns | `clock_insertion` |
| [1.3] | Scan | 8 chains, every functional flop | 2 × 946 + 5 × 947 core_clk, 104 ctrl_clk, flushed on the routed netlist | `scan_flush` |
| [1.3] | Spares | about 0.5% of the cells, inputs tied, outputs open | 25 islands, 375 cells, 4,400 um2 (0.54%) | `spares` |
| [1.3] | Sign-off | SIGNOFF PASS with the release bars | PASS, 31 passed, 14 of 14 own steps | `make signoff`, `--release` |

[1.3]: runs/release-1.3.rst

## Closed and open

Both revisions of releases 1.0, 1.1 and 1.2 and the derivative of release 1.3
are signed off with the release bars, and nothing is pending or failing. Release
1.3 holds every target of the derivative, and its hand-off set is written and
checked. The checkout still rebuilds release 1.0 with the routed netlists of its
[record](runs/release-1.0.rst), and releases 1.1 and 1.2 with the routed
netlists and DEFs of theirs. [*Pinyon-PSCH release history*](runs/history.rst),
[*Derivative with 1024-word bin banks closure*](runs/deep-1024.rst),
[*Speed grade 135 MHz closure*](runs/speed-grade-135.rst) and
[*Pinyon-PSCH runs*](runs/README.rst) give the changes, the paths and the run
table. These items stay open, and none fails. The locked testbench misses one
mutant of the derivative's bin store (the write address cut to 9 bits), which the
bin store's own unit test kills. DRC ran without the
density rules, so the chip's fill and density run must cover the block. The
release runs ran the main DRC deck (590 rules), while the record runs of
releases 1.1 and 1.2 ran all 862 on layouts with the same DEF. The SRAMs are
black boxes in DRC and LVS. The RTL check rests on random cycles for the lane
accumulator bits, which is not a full proof. For releases 1.0 to 1.2, synthesis reads the
kit's newer cell Liberty, with which release 1.1's base re-timed at 0.35 ns less
setup slack, so it maps against slower cells than the flow and sign-off time (the
derivative's synthesis reads the flow's). In their 512x64 read path two gates
(its load enable) stand between DOUT and the capture register, which the plan's
budget allows and sign-off times. The IR figure counts the
block's own grid only.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off's RTL and bench checks, synthesis, placement and early
sign-off of releases 1.0 and 1.2 and of the derivative (with its spare
census), the equivalence check and scan flush of the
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
| `deep` | 1.3 | the derivative's own |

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
