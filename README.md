# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem. It correlates the 7.68 MS/s sample stream
with the primary synchronization code, applies four frequency-error hypotheses
(±1.5 and ±4.5 kHz), accumulates energy for each of the 5,120 sample positions
of a slot over a dwell of 1 to 60 slots, and reports the eight strongest peaks
over a valid/ready stream. Software controls it over an AXI4-Lite slave. The
block is one flat level, `psch`, in IHP SG13G2 with 15 SRAMs at 117.5 MHz.

The block is delivered in a base and a strip outline, as a speed grade at
135 MHz, as a derivative with 1024-word bin banks (`deep`, with the metal-only
revision `deep-eco`), as a power revision (`lp`, `lp-strip`) and, for a second
product, in a compact outline (`compact`) at 59.57% utilization in a die of
2721.12 × 1606.50 um.

The [*Pinyon-PSCH design plan*](doc/plan.rst) is the specification.
[*Pinyon-PSCH interface*](doc/interface.rst) gives the ports and registers,
[*Pinyon-PSCH design review*](doc/design_review.rst) the review findings and
their tests, and [*Pinyon-PSCH integration notes*](doc/integration.rst) the
hand-off views and how each release is built.

![Routed compact outline](runs/psch-compact-routed.png)

The routed compact outline (Metal2 to Metal5 and the TopMetal1 straps) has the
logic band in the north, the ten bin banks and five segment-store SRAMs in three
columns below it, and the vertical buses in the gaps beside the columns. The
other revisions' pictures are in `runs/`.

## Results

Each release was signed off with the release bars from an empty build folder,
release 1.6 at 5c05186, release 1.5 at d10ea1b and release 1.4 at e831791, and the
check lines are in the release runs' excerpts
([`compact`](runs/psch-compact-release.txt), [`lp`](runs/psch-lp-release.txt),
[`lp-strip`](runs/psch-lp-strip-release.txt),
[`deep-eco`](runs/psch-deep-eco-release.txt)).

| Target | Specification | `compact`, 1.6 | `lp`, 1.5 | `lp-strip`, 1.5 | `deep-eco`, 1.4 | Check |
|---|---|---|---|---|---|---|
| Power | ≤ 42.0 mW, workload at 8.51 ns, typical | 25.211 mW (release 1.5: 26.418) | 26.418 mW (release 1.1: 50.887) | 26.634 mW (release 1.1: 51.221) | 49.2 mW (no power goal) | power, goals, `power_table` |
| Core clock | 8.51 ns, setup at slow, 5% OCV | +0.848 ns, TNS 0 | +0.954 ns, TNS 0 | +0.992 ns, TNS 0 | +0.827 ns, TNS 0 | slack |
| Scan shift | 20 ns, `scan_en` timed | +8.078 ns | +7.938 ns | +7.861 ns | +7.714 ns | slack, shift mode |
| Hold, every corner | ≥ 0 | +0.051 ns (fast) | +0.079 ns (fast) | +0.070 ns (fast) | +0.076 ns (fast) | slack |
| Throughput | ≤ 11 cycles a sample | 11 | 11 | 11 | 11 | bench, goals |
| Die | ≤ 6,404,100 um2, release 1.0's frame | 2721.12 × 1606.50 um, 4,371,479 um2 (at most 4,400,000) | 3190.56 × 1946.70 um (S = 60.48 um) | 3190.56 × 1701.00 um (S = 306.18 um) | 3039.36 × 1912.68 um, 5,813,323 um2 (at most 5,960,000) | goals, `pins` |
| Utilization | 41.5% to 42.0%, the strip the largest under 48.0% | 59.57% (59.5% to 60.0%) | 41.90% | 48.00% (48.11% with a row more) | 41.93% | `floorplan` |
| Pins | release 1.0's base, signal pins by position, layer and shape, supply by x, width and layer | 409 of 409 by name, edge, layer, shape and order, new offsets | 409 of 409, 63 straps | 409 of 409, 63 straps | 409 of 409 (against release 1.3) | frozen, `pins` |
| SRAM pin edges | at least 80 um clear | 15 of 15, at least 160.20 um | not measured | not measured | not measured | `clearance` |
| Function | release 1.1's, cycle for cycle | release 1.5's netlist by digest | 12 of 12 units equivalent | the same netlist | see record | `synth_digest`, `unit_equivalence` |
| Equivalence | final netlist against the synthesis | 6 of 6 items | 6 of 6 items | 6 of 6 items | 6 of 6 items | equiv |
| Metal-only change | no cell added, removed, resized or moved | does not apply | does not apply | does not apply | 0, 0, 0, 0 cells, 49 nets rerouted (at most 70), Metal2 to Metal5 and Via1 to Via4 | goals, `masks` |
| Clock gates | a buffer level behind each | 132 of 132 | 132 of 132 | 132 of 132 | see record | `gate_tree` |
| SRAM clock lead | 0.5 to 0.8 ns at slow | 0.550 to 0.725 ns | 0.591 to 0.748 ns | 0.565 to 0.713 ns | 0.886 to 1.064 ns (window 0.75 to 1.20 ns) | `clock_insertion` |
| Crossing | ctrl tree within 0.2 ns of core tree | 0.033 ns | 0.093 ns | 0.080 ns | 0.111 ns | `clock_insertion` |
| Static IR drop | 3% per rail | 0.041%, 0.047% | 0.044%, 0.049% | 0.048%, 0.045% | 0.064%, 0.044% | ir |
| DRC and LVS | clean, no waiver | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | drc (main deck), lvs |
| Coverage | 90% of lines and branches | 99.4%, 98.8% | 99.4%, 98.8% | 99.4%, 98.8% | 99.4%, 99.0% | coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 15 of 20 | mutants, `unit_tests`, `bin_store` |
| Scan | 8 chains, clocks never mixed | 5 × 995, 2 × 996, 104, flushed | 5 × 995, 2 × 996, 104, flushed | the same, flushed | 7 × 947, 104, flushed | `scan_flush` |
| Sign-off | SIGNOFF PASS with the release bars | PASS, 31 passed, 26 of 26 own steps | PASS, 31 passed, 26 of 26 own steps | PASS, 31 passed, 26 of 26 own steps | PASS, 31 passed, 20 of 20 own steps | `make signoff`, `--release` |

Check names the sign-off check, or in code type the own step, that measured
the row. A `compact` or `deep-eco` cell gives that product's own target in
parentheses where it differs. The compact outline's product sets its outline
at about 60% utilization in one outline, so the 42% and 48% of the base and
strip outlines do not apply to it.

## Releases

| Release | Commit | Record | What it is |
|---|---|---|---|
| 1.0 | 801b85f | [*Pinyon-PSCH release 1.0*](runs/release-1.0.rst) | the first release, base and strip laid out from the RTL |
| 1.1 | 91ac1da | [*Pinyon-PSCH release 1.1*](runs/release-1.1.rst) | the WARM interrupt as an ECO on release 1.0's routed layouts |
| 1.2 | a96ff7b | [*Pinyon-PSCH release 1.2*](runs/release-1.2.rst) | release 1.1 as a speed grade at 135 MHz, `fast` and `fast-strip` |
| 1.3 | a044298 | [*Pinyon-PSCH release 1.3*](runs/release-1.3.rst) | the derivative `deep`, five 1024x64 bin banks and spare cells in a die of its own |
| 1.4 | e831791 | [*Pinyon-PSCH release 1.4*](runs/release-1.4.rst) | `deep-eco`, the bin saturation flag (STATUS bit 7 SAT) in metal only |
| 1.5 | d10ea1b | [*Pinyon-PSCH release 1.5*](runs/release-1.5.rst) | the power revision `lp` and `lp-strip`, release 1.1 with 128 clock gates |
| 1.6 | 5c05186 | [*Pinyon-PSCH release 1.6*](runs/release-1.6.rst) | release 1.5's base netlist in the compact outline `compact` of a second product |

Releases 1.1 to 1.6 stay current. [*Pinyon-PSCH release
history*](runs/history.rst) gives what each release changes, how it was built
and what stays open, and names its run record. [*Pinyon-PSCH
runs*](runs/README.rst) has the run table.

## Open items

Releases 1.0 to 1.6 are signed off with the release bars, and nothing is
pending (`signoff/pending` is empty). These items stay open, none of them
fails, and *Pinyon-PSCH release history* gives the detail of each.

- In the netlist of releases 1.5 and 1.6 a clock gate's enable includes the
  synchronous reset only where a register behind it has one.
- Six mutants survive the locked testbench on release 1.5's RTL. Unit tests kill three, and the
  other three were reasoned, not proved, to change only power or state that is
  cleared before it is read.
- The unit equivalence holds `scan_en` low, cuts the SRAMs and the unchanged
  lane and sees no delays.
- The power check counts no glitch power.
- The release runs ran the main DRC deck (590 rules). All 862 rules ran, with
  0 markers, in record, partial, DRC-only or trial runs of releases 1.1 to 1.6.
- DRC ran without the density rules, so the chip's fill and density run must
  cover the block.
- The SRAMs are black boxes in DRC and LVS.
- The RTL check rests on random cycles for the lane accumulator bits, so it is
  not a full proof.
- The SAT tests judge a START or ABORT only within its write's window (29
  edges), no mutant fell on the SAT patch, the tapped carries rest on the
  equivalence check and the unused spares are not tested.
- The derivative's bin-store mutant (write address cut to 9 bits) is killed
  only by the bin store's unit test.
- Releases 1.0 to 1.2 are synthesized against the kit's newer cell Liberty,
  so they map against slower cells than the flow and sign-off time with.
- Two gates (the load enable) stand between DOUT and the capture register in
  the 512x64 read path of releases 1.0 to 1.2, which the plan's budget allows.
- The IR figure counts the block's own grid only.
- The compact outline's gaps beside the macro columns carry hard placement
  blockages, so no repeater, clock buffer or hold cell stands there either.
- The compact outline's routed layout keeps 2,791 um2 of cells over the
  floorplan window's low end of 59.5%, so a change that removes more cells
  needs its outline frozen again.

## Build and test

You run the tests with `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off's RTL and bench checks, synthesis, placement and early
sign-off of releases 1.0 and 1.2 and of the derivative (with its spare census),
the equivalence check and scan flush of the placed netlist, the patched benches
of releases 1.1 and 1.4, the power revision's bench, unit equivalence, unit
tests, synthesis, placement and early sign-off, the compact outline's synthesis
digest, placement and early sign-off, the checks on bad inputs and the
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
| `deep-eco` | 1.4 | the derivative's own |
| `lp`, `lp-strip` | 1.5 | base, strip, south edge moved north |
| `compact` | 1.6 | compact outline of a second product |

*Pinyon-PSCH integration notes*, section *Building the releases*, describes
each build, the counts that a checkout gives and the other targets.

## Tools

The project needs `signoff` (the sign-off, version 1.6d), the synthesis,
place-and-route, simulation and equivalence tools that
[*Pinyon-PSCH tools*](tools/README.rst) names with their versions and steps,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD (for pictures and the enable
timing), SymbiYosys with Yosys and Z3 (for the power revision's unit
equivalence), Python 3 with NumPy, and `jq` and `bc`. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
