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
saturation flag, STATUS bit 7 SAT, in metal only with 21 of those spares. The
power revision, `lp` and `lp-strip`, clocks the registers that load rarely from
clock gates and halves the power at release 1.1's function.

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

Release 1.5 (commit d10ea1b) is the power revision of both outlines, `lp`
(base) and `lp-strip`: release 1.1's function with 128 clock gates in front of
4,943 flops that load rarely, in release 1.0's frame with the south edge moved
north. Each revision was built from an empty build folder, with releases 1.0,
1.1 and 1.3 rebuilt and checked against their records first, and signed off
with the release bars. Each row names its run and the sign-off check, or the
own step in code type, that measured it, and the lines are in the release
runs' excerpts ([`lp`](runs/psch-lp-release.txt),
[`lp-strip`](runs/psch-lp-strip-release.txt)). The measurements and runs are in
[*Power recovery by clock gating*](runs/power-gating.rst). Releases 1.1 (commit
91ac1da, [record](runs/release-1.1.rst)), 1.2, the speed grade at 135 MHz
(commit a96ff7b, [record](runs/release-1.2.rst)), 1.3 (commit a044298,
[record](runs/release-1.3.rst)) and 1.4 (commit e831791,
[record](runs/release-1.4.rst)) stay current.

| Run | Target | Specification | `lp` | `lp-strip` | Check |
|---|---|---|---|---|---|
| [1.5] | Power | ≤ 42.0 mW, workload at 8.51 ns, typical | 26.418 mW (release 1.1: 50.887) | 26.634 mW (release 1.1: 51.221) | power, goals, `power_table` |
| [1.5] | Core clock | 8.51 ns, setup at slow, 5% OCV | +0.954 ns, TNS 0 | +0.992 ns, TNS 0 | slack |
| [1.5] | Scan shift | 20 ns, `scan_en` timed | +7.938 ns | +7.861 ns | slack, shift mode |
| [1.5] | Hold, every corner | ≥ 0 | +0.079 ns (fast) | +0.070 ns (fast) | slack |
| [1.5] | Throughput | ≤ 11 cycles a sample | 11 | 11 | bench, goals |
| [1.5] | Die | ≤ 6,404,100 um2, release 1.0's frame | 3190.56 × 1946.70 um (S = 60.48 um) | 3190.56 × 1701.00 um (S = 306.18 um) | goals, `pins` |
| [1.5] | Utilization | 41.5% to 42.0%; strip the largest under 48.0% | 41.90% | 48.00% (48.11% with a row more) | `floorplan` |
| [1.5] | Pins | release 1.0's base: signal pins by position, layer, shape; supply by x, width, layer | 409 of 409, 63 straps | 409 of 409, 63 straps | frozen, `pins` |
| [1.5] | Function | release 1.1's, cycle for cycle | 12 of 12 units equivalent | the same netlist | `unit_equivalence` |
| [1.5] | Equivalence | final netlist against the synthesis | 6 of 6 items | 6 of 6 items | equiv |
| [1.5] | Clock gates | a buffer level behind each | 132 of 132 | 132 of 132 | `gate_tree` |
| [1.5] | SRAM clock lead | 0.5 to 0.8 ns at slow | 0.591 to 0.748 ns | 0.565 to 0.713 ns | `clock_insertion` |
| [1.5] | Crossing | ctrl tree within 0.2 ns of core tree | 0.093 ns | 0.080 ns | `clock_insertion` |
| [1.5] | Static IR drop | 3% per rail | 0.044%, 0.049% | 0.048%, 0.045% | ir |
| [1.5] | DRC and LVS | clean, no waiver | 0 markers, clean | 0 markers, clean | drc (main deck), lvs |
| [1.5] | Coverage | 90% of lines and branches | 99.4%, 98.8% | 99.4%, 98.8% | coverage |
| [1.5] | Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | mutants, `unit_tests` |
| [1.5] | Scan | 8 chains, clocks never mixed | 5 × 995, 2 × 996, 104, flushed | the same, flushed | `scan_flush` |
| [1.5] | Sign-off | SIGNOFF PASS with the release bars | PASS, 31 passed, 26 of 26 own steps | PASS, 31 passed, 26 of 26 own steps | `make signoff`, `--release` |

[1.5]: runs/release-1.5.rst

## Closed and open

Both revisions of releases 1.0, 1.1, 1.2 and 1.5, the derivative of release 1.3
and its metal-only revision of release 1.4 are signed off with the release bars,
and nothing is pending or failing. Release 1.5 holds every target of the power
revision in both outlines, and both hand-off sets are written and checked. The
checkout still rebuilds release 1.0 with the routed netlists of its
[record](runs/release-1.0.rst), release 1.3 with the routed netlist and DEF of its
record, and releases 1.1, 1.2 and 1.4 with the routed netlists and DEFs of theirs
(`make lp-earlier-releases`). [*Pinyon-PSCH release
history*](runs/history.rst), [*Power recovery by clock
gating*](runs/power-gating.rst), [*Bin saturation flag in metal
only*](runs/sat-flag.rst), [*Derivative with 1024-word bin banks
closure*](runs/deep-1024.rst), [*Speed grade 135 MHz
closure*](runs/speed-grade-135.rst) and [*Pinyon-PSCH runs*](runs/README.rst)
give the changes, the paths and the run table. These items stay open, and none
fails. In release 1.5 a clock gate's enable includes the synchronous reset only
where a register behind it has a reset, because a reset term would make a
register without one load in reset cycles where release 1.1 holds it. Six mutants
survive the locked testbench. Unit tests kill three of them, and the other three
change only power or state that is cleared before it is read, which was reasoned
but not proved. The unit equivalence holds `scan_en` low, cuts the SRAMs and the
unchanged lane, and sees no delays, so glitches on the gated clocks are left to
timing. The power check counts no glitch power. The SAT tests judge a START or ABORT only within its write's window, so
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
1.4's change, with 0 markers. Runs of the DRC check alone ran all 862 rules on both of release 1.5's layouts,
with 0 markers. The SRAMs are black boxes in DRC and LVS. The RTL check rests on
random cycles for the lane accumulator bits, which is not a full proof. For
releases 1.0 to 1.2, synthesis reads the kit's newer cell Liberty (releases 1.3 to
1.5 read the flow's), with which
release 1.1's base re-timed at 0.35 ns less setup slack, so it maps against
slower cells than the flow and sign-off time. In their 512x64 read path two gates (its load enable) stand between
DOUT and the capture register, which the plan's budget allows and sign-off
times. The IR figure counts the block's own grid only.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off's RTL and bench checks, synthesis, placement and early
sign-off of releases 1.0 and 1.2 and of the derivative (with its spare
census), the equivalence check and scan flush of the
placed netlist, release 1.1's and release 1.4's patched benches, the power
revision's bench, unit equivalence, unit tests, synthesis, placement and early
sign-off, the checks on bad inputs and the four-state reset simulation, and ends
with `N passed, N failed`.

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
| `lp`, `lp-strip` | 1.5 | base, strip, south edge moved north |

*Pinyon-PSCH integration notes*, section *Building the releases*, describes
each build, the counts that a checkout gives and the other targets.

## Tools

The project needs these installed commands: `signoff` (the sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and the steps
each runs, OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform,
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD (for pictures and the
enable timing), SymbiYosys with Yosys and Z3 (for the power revision's unit
equivalence), Python 3 with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.
