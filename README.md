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

<img src="runs/psch-compact-routed.png" width="480" alt="Routed compact outline">

The routed compact outline: the logic band in the north, the 15 SRAMs in three
columns below it.

## Targets

| Target | Specification | `lp`, 1.5 | `lp-strip`, 1.5 | `compact`, 1.6 | `deep-eco`, 1.4 |
|---|---|---|---|---|---|
| Core clock setup | 8.51 ns, slow, 5% OCV | +0.954 ns | +0.992 ns | +0.848 ns | +0.827 ns |
| Scan shift | 20 ns | +7.938 ns | +7.861 ns | +8.078 ns | +7.714 ns |
| Hold | ≥ 0, every corner | +0.079 ns | +0.070 ns | +0.051 ns | +0.076 ns |
| Throughput | ≤ 11 cycles a sample | 11 | 11 | 11 | 11 |
| Die | ≤ 6,404,100 um2; `compact` ≤ 4,400,000, `deep-eco` ≤ 5,960,000 | 6,211,063 um2 | 5,427,143 um2 | 4,371,479 um2 | 5,813,323 um2 |
| Utilization | 41.5–42.0%; strip ≤ 48.0%, `compact` 59.5–60.0% | 41.90% | 48.00% | 59.57% | 41.93% |
| Signal pins | release 1.0's base; `compact` by edge and order, `deep-eco` against 1.3 | 409 of 409 | 409 of 409 | 409 of 409 | 409 of 409 |
| Static IR drop | ≤ 3% per rail | 0.044%, 0.049% | 0.048%, 0.045% | 0.041%, 0.047% | 0.064%, 0.044% |
| DRC, LVS | clean, no waiver | 0, clean | 0, clean | 0, clean | 0, clean |
| Power | ≤ 42.0 mW, typical, workload at 8.51 ns; no `deep-eco` goal | 26.418 mW | 26.634 mW | 25.211 mW | 49.2 mW |
| Sign-off | `SIGNOFF PASS`, release bars | PASS | PASS | PASS | PASS |

The `lp` and `lp-strip` figures come from release 1.5's release runs at d10ea1b,
`compact` from release 1.6's at 5c05186 and `deep-eco` from release 1.4's at
e831791, each from an empty build folder. The release records give every other
figure.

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

Releases 1.1 to 1.6 are current. [*Pinyon-PSCH release history*](runs/history.rst)
describes each, and [*Pinyon-PSCH runs*](runs/README.rst) has the run table.

## Open items

Every release is signed off and nothing is pending. These items concern the chip:

- DRC ran without the density rules, so the chip's fill and density run must
  cover the block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The IR figure counts the block's own grid only.
- The power figures count no glitch power.
- The release runs ran the main DRC deck (590 rules). All 862 rules ran, with 0
  markers, in other runs on the same layouts.
- The compact layout keeps only 2,791 um2 of cells over its window's low end, so
  a change that removes cells needs its outline frozen again.

The release history's section *Open items* lists every open item of the current
releases.

## Build and test

`make ci`, which `.ci/run` calls, runs the tests: the model's self-test, the
sign-off's RTL and bench checks, synthesis, global placement and early sign-off
of releases 1.0, 1.2, 1.3, 1.5 and 1.6, the equivalence and scan flush of the
placed netlist, the patched benches of releases 1.1 and 1.4, the power
revision's unit equivalence, mutant proofs and unit tests, the checks on bad
inputs and the four-state reset simulation. It ends with `N passed, N failed`.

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
