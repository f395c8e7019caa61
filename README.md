# Pinyon-PSCH

Pinyon-PSCH is the primary-synchronization matched filter and slot-boundary
detector of a UMTS telemetry modem, one flat block (`psch`) in IHP SG13G2 with 15
SRAMs at 117.5 MHz. It correlates 7.68 MS/s samples with the primary
synchronization code under four frequency hypotheses, accumulates the energy of
each of a slot's 5,120 positions over 1 to 60 slots and reports the eight
strongest peaks. Software controls it over AXI4-Lite. The
[*design plan*](doc/plan.rst) is the specification, and the
[*interface*](doc/interface.rst) and [*integration notes*](doc/integration.rst)
give the ports, registers and hand-off views.

<img src="runs/psch-compact-routed-1.7.png" width="480" alt="Routed compact outline">

The routed compact outline of release 1.7: the logic band in the north, the 15
SRAMs in three columns below it.

## Targets

| Target | Specification | `lp` | `lp-strip` | `compact` | `deep-eco` |
|---|---|---|---|---|---|
| Core clock setup | 8.51 ns, slow, 5% OCV | +0.906 ns | +0.950 ns | +0.998 ns | +0.751 ns |
| Scan shift | 20 ns | +8.165 ns | +8.072 ns | +7.669 ns | +7.486 ns |
| Hold | ≥ 0, every corner | +0.079 ns | +0.069 ns | +0.068 ns | +0.083 ns |
| Throughput | ≤ 11 cycles a sample | 11 | 11 | 11 | 11 |
| Die | ≤ 6,404,100 um2; `compact` ≤ 4,400,000, `deep-eco` ≤ 5,960,000 | 6,211,063 um2 | 5,427,143 um2 | 4,371,479 um2 | 5,813,323 um2 |
| Utilization | 41.5–42.0%; strip ≤ 48.0%, `compact` 59.5–60.0% | 41.78% | 48.05% (miss) | 60.03% (miss) | 41.99% |
| Signal pins | release 1.0's base; `compact` by edge and order, `deep-eco` against `deep` | 409 of 409 | 409 of 409 | 409 of 409 | 409 of 409 |
| Static IR drop | ≤ 3% per rail | 0.050%, 0.100% | 0.043%, 0.046% | 0.047%, 0.045% | 0.050%, 0.049% |
| DRC, LVS | clean, no waiver | 0, clean | 0, clean | 0, clean | 0, clean |
| Power | ≤ 42.0 mW, typical, workload at 8.51 ns; no `deep-eco` goal | 25.764 mW | 26.286 mW | 25.160 mW | 49.944 mW |
| Sign-off | `SIGNOFF PASS`, release bars | PASS | PASS | PASS | PASS |

Every figure comes from release 1.7's release runs at 1a70d1b (`lp`, `compact`,
`deep-eco`) and 1504e8b (`lp-strip`), each in a build folder that started empty. The
release record gives the other five revisions and every other figure.

## Releases

| Release | Commit | `FLOW_VARIANT` | What it is |
|---|---|---|---|
| [1.0](runs/release-1.0.rst) | 801b85f | `base`, `strip` | base and strip outlines from the RTL |
| [1.1](runs/release-1.1.rst) | 91ac1da | `base-eco`, `strip-eco` | WARM interrupt as an ECO on 1.0 |
| [1.2](runs/release-1.2.rst) | a96ff7b | `fast`, `fast-strip` | 1.1 as a speed grade at 135 MHz |
| [1.3](runs/release-1.3.rst) | a044298 | `deep` | derivative with 1024-word bin banks |
| [1.4](runs/release-1.4.rst) | e831791 | `deep-eco` | SAT status bit in metal only on 1.3 |
| [1.5](runs/release-1.5.rst) | d10ea1b | `lp`, `lp-strip` | 1.1 with 128 clock gates |
| [1.6](runs/release-1.6.rst) | 5c05186 | `compact` | 1.5's base netlist in a compact outline |
| [1.7](runs/release-1.7.rst) | 1a70d1b, 1504e8b, 5b7b622 | the nine above from 1.1 on | 1.1 to 1.6 laid out anew from RTL with the reset and warm-up changes |

Release 1.7 is current and replaces the layouts of releases 1.1 to 1.6. Releases 1.1
and 1.4 are now laid out from their RTL; the layout ECO and the metal-only change that
made them (`eco/warm_irq.tcl`, `eco/sat_flag.tcl`) stay in `eco/` outside the build,
and run at commit 3baabe0. [*Pinyon-PSCH release history*](runs/history.rst) describes
each release, and [*Pinyon-PSCH runs*](runs/README.rst) has the run table.

## Open items

The nine revisions of releases 1.1 to 1.6 give `SIGNOFF PASS` with the release bars
(release 1.7). Release 1.0's two outlines, laid out from the current RTL, give `SIGNOFF
PASS` with `make signoff` and `make signoff FLOW_VARIANT=strip` at cb7f601 (`base`: 30
passed, setup +1.133 ns, hold +0.067 ns; `strip`: 31 passed, +0.523 ns, +0.070 ns; 862
DRC rules, 0 markers), as the run record [*Release 1.0's outlines from the current
RTL*](runs/release-1.0-outlines.rst) gives. `.ci/run` on a clean clone at cb7f601 passed
32 of 32 steps in 26 min; the later commits change documents and run records only. These
items stay open:

- The base misses its utilization target at 42.20% against 42% (12,605 um2 of cells
  over), and the pin comparison of every revision that compares with it fails on that
  figure. Five revisions end just over theirs (`base-eco` 42.05%, `fast` 42.03%, `deep`
  42.05%, `lp-strip` 48.05%, `compact` 60.03%), by at most 3,132 um2 of cells.
- The enable latch of the bridge's read-data clock gate in `lp`, `lp-strip` and
  `compact` lies 0.32 to 0.48 ns ahead of its launch register at slow, against the
  0.2 ns of every crossing pair; every flop pair is within 0.2 ns. Two SRAM clock
  leads of `strip-eco` read 0.810 and 0.801 ns against the plan's 0.8 ns at slow.
- CI takes 26 min at cb7f601, over its 20-minute aim. The locked testbench with its
  mutants (331 s), the power revision's unit equivalence (208 s) and mutant proofs
  (180 s) and the scan flush (145 s) take most of it.
- DRC ran the main deck (590 rules) without the density rules, and the SRAMs are the
  kit's black boxes in DRC and LVS.
- The IR figure counts the block's own grid only, and the power figures count no
  glitch power.

The release history's section *Open items* lists every open item, and
`signoff/pending` the own checks that fail.

## Build and test

`make ci`, which `.ci/run` calls, runs the tests: the model's self-test, the
sign-off's RTL and bench checks, synthesis, global placement and early sign-off
of `base`, `fast`, `deep`, `lp` and `compact`, the equivalence and scan flush of
the placed netlist, the patched benches of releases 1.1 and 1.4, the directed
tests on every release's sources, the power revision's unit equivalence, mutant
proofs and unit tests, the checks on bad inputs and the four-state reset
simulation. It ends with `N passed, N failed`.

`make signoff FLOW_VARIANT=... SIGNOFF_ARGS=--release` builds a revision from
the RTL to GDS, signs it off with the release bars, runs the project's own checks
and writes the hand-off views into `build/handoff/`. The integration notes'
section *Building the releases* describes each build.

## Tools

The project needs `signoff` (version 1.6d), which is the sign-off: only
`SIGNOFF PASS` counts as signed off. It also needs the synthesis,
place-and-route, simulation and equivalence tools that
[*Pinyon-PSCH tools*](tools/README.rst) names, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, OpenROAD, SymbiYosys with Yosys and Z3, Python 3 with NumPy, `jq` and
`bc`.
