Pinyon-PSCH release 1.5
=======================

Release 1.5 is commit d10ea1b. The commits after it change documents and run records,
and add the target ``lp-earlier-releases`` with the digest files that it reads, which no
build result depends on. It is the power revision of both outlines, ``lp`` (base) and
``lp-strip``: release 1.1's function with 128 clock gates in front of the registers that
load rarely, in release 1.0's frame with the south edge moved north. The plan's section
*Power revision with clock gating* gives the design, and the run record *Power recovery
by clock gating* the measurements and runs. At d10ea1b each revision was built from the
RTL in an empty build folder of its own, with the lock beside the checkout, and signed
off with the release bars, the two runs side by side::

    make signoff FLOW_VARIANT=lp SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=lp-strip SIGNOFF_ARGS=--release

Each run rebuilds release 1.0's two revisions and release 1.3's derivative and checks
their routed netlists (and the derivative's DEF) against the records, rebuilds release
1.1 of its outline, checks its routed netlist and DEF against the release 1.1 record and
runs the sign-off's power check on it. It then synthesizes and lays out the revision,
checks its feed points, signs it off, runs the own checks and writes and checks the
hand-off views in ``build/handoff/lp`` or ``build/handoff/lp-strip``. The record check
compares the figures with the revision's rows of ``runs/signoff.csv``, which ``--record``
runs of the checks that give them wrote at f23423a.

Verdict
-------

==============  ==================================================  =========
Revision        Verdict                                             Own steps
==============  ==================================================  =========
``lp``          ``SIGNOFF PASS psch-lp: 31 passed``; not            26 of 26
                applicable: rebuilt, levels, faults
``lp-strip``    ``SIGNOFF PASS psch-lp-strip: 31 passed``; not      26 of 26
                applicable: rebuilt, levels, faults
==============  ==================================================  =========

Each run took 46 minutes, 26 of them in the sign-off command. Nothing was pending.
The frozen check found 0 changes in the ports, pins and pin order against release 1.0's
routed base of the same build.
The goals check held 11 cycles a sample, the die area and the power. The rebuilt releases
kept their digests (own steps ``release_digest``, ``derivative_digest`` and
``release_1_1_digest``). With the release bars the DRC ran the kit's main deck of 590
rules. After the runs, ``signoff run ... --only drc`` without the release bars ran all 862
rules on each revision's layout in the same build folders at d10ea1b and found 0 markers
(76 and 67 minutes). The check lines are in ``runs/psch-lp-release.txt`` and
``runs/psch-lp-strip-release.txt``, written by ``scripts/run_excerpt.sh``.

Figures
-------

==========================================  ============================  ============================
Figure                                      ``lp``                        ``lp-strip``
==========================================  ============================  ============================
Power (workload at 8.51 ns, typical)        26.418 mW                     26.634 mW
Release 1.1 in the same run                 50.887 mW                     51.221 mW
South edge S, die                           60.48 um, 3190.56 x 1946.70   306.18 um, 3190.56 x 1701.00
                                            um, 6,211,063 um2             um, 5,427,143 um2
Cell area, utilization                      802,270 um2, 41.90% (window   800,499 um2, 48.00% (48.11%
                                            41.5 to 42.0%)                with one row more)
Cells at synthesis, clock gates             30,960, 132 (128 new)         30,960, 132 (128 new)
Setup, worst (slow, functional, 8.51 ns)    +0.954 ns                     +0.992 ns
Setup, shift mode (slow)                    +7.938 ns                     +7.861 ns
Hold, worst (fast)                          +0.079 ns                     +0.070 ns
Timed endpoints                             38,285                        38,285
Static IR drop, VDD and VSS (3% limit)      0.044%, 0.049%                0.048%, 0.045%
Wire length                                 3.662 m                       3.643 m
DRC markers, LVS                            0, clean                      0, clean
Equivalence with the synthesized netlist    6 of 6 items                  6 of 6 items
Coverage, lines and branches                99.4%, 98.8%                  99.4%, 98.8%
Mutants, all and control                    27 of 30, 17 of 20            27 of 30, 17 of 20
Unit equivalence with release 1.1           12 of 12 units                12 of 12 units
Unit tests, each on its mutant              3 of 3 caught                 3 of 3 caught
Clock gates followed by a buffer            132 of 132                    132 of 132
SRAM clock leads, slow                      0.591 to 0.748 ns             0.565 to 0.713 ns
SRAM clock leads, fast                      0.249 to 0.337 ns             0.254 to 0.320 ns
Crossings, ctrl minus core, worst           0.093 ns (slow)               0.080 ns (slow)
core_clk insertion at slow                  2.475 to 2.796 ns             2.558 to 2.857 ns
Scan chains, each flushed                   5 x 995, 2 x 996, 104         5 x 995, 2 x 996, 104
                                            (7,071 flops)                 (7,071 flops)
Signal pins against release 1.0's base      409 of 409 in position,       409 of 409 in position,
                                            layer and shape               layer and shape
Supply straps against release 1.0's base    63 of 63 by x, width and      63 of 63, north ends within
                                            layer, ending at S            0.41 um
==========================================  ============================  ============================

Release 1.1's base kept +0.953 ns of setup and +0.056 ns of hold, and its SRAM leads were
0.542 to 0.713 ns at slow and 0.233 to 0.308 ns at fast, so both revisions keep release
1.1's timing and SRAM window. The clearance at the SRAM pin edges, a target of the compact
outline alone, was not measured on these layouts. In the ``lp`` run the unit equivalence proved every unit with ``abc pdr``
(the register block in 246 s, the lanes in 137 s) or, for the first stage, the bin store
and the peak search, by k-induction at depth 4 with ``smtbmc z3`` (at most 124 s).
After the release, the unit tests of the dwell control and the peak search joined ``make
lp-unit-mutants`` and kill mutants 9 and 105, and ``make lp-mutant-proofs`` proves mutant 99
equal to release 1.5 at the lanes' ports (run record *Power recovery by clock gating*,
section *Mutants*). The release runs' own step ``unit_tests`` ran the first three tests.

Digests
-------

SHA-256 of the files that the release runs wrote, with the layout flow on 8 threads. The
GDS carries the commit time of the checkout as its dates (``scripts/gds_dates.py``):

============================  ================================================================
File                          SHA-256
============================  ================================================================
Synthesized ``psch.v``        ca33300bb3515f5e3dbc578e7ab8e37c6668e92d2552894089d3a727bb0c4f12
``lp`` ``6_final.v``          603917d51ac0bb480b384fb4b4f3b68c9641aeb6c5d4d8704dee19c5a4ae827b
``lp`` ``6_final.def``        1ebfa23923ece8d8833fe83c408b04058e0160d83f22783fe1d13a900ae10ac3
``lp`` ``psch.gds``           91cad99f881b8399e40bcd5b48803816d554bd6cee2133c44dcd2195ad67a702
``lp`` ``psch.lef``           93895ca2920624cd80fa144c0ff3fd8fb58d608d853fca61c4cff1b26b61330a
``lp-strip`` ``6_final.v``    0bbadf16edad2d4b2b0e5c38dece9dc129b02b0e0e215229ae611fe82f6314ce
``lp-strip`` ``6_final.def``  2a14bbc311e444fccbc43bca3d911427d77bd35b7a264dc5b149421d3f12d11b
``lp-strip`` ``psch.gds``     bcf271a1dc0010cc606f8222f58e23a783a5d99baf36be8acd902df63f08dd06
``lp-strip`` ``psch.lef``     663b9cdc47c2d06b9e84a0a6d3f359245ad48e293c12395c789d1eb7b8060466
============================  ================================================================

The synthesized netlist and both routed netlists equal those of the record runs' layouts
in another build folder and checkout.

Hand-off set
------------

Each revision's ``build/handoff/REVISION`` holds ``psch.gds``, the abstract ``psch.lef``
(``ORIGIN 0 -60.48``, ``SIZE 3190.56 BY 1946.7`` for ``lp``; ``ORIGIN 0 -306.18``,
``SIZE 3190.56 BY 1701`` for ``lp-strip``), the netlists ``psch.v`` and ``psch_pg.v``,
SPEF for the slow, typical and fast corners, the SDC of both modes, Liberty views for
each mode and corner, ``scan_chains.txt`` and ``pins_against_base.txt``. The integration
notes' section *Release 1.5* gives what changes for the chip.

Earlier releases
----------------

The revision's changes to shared scripts keep the other releases' behaviour by default:
the floorplan, outline and floorplan checks gain an ``lp`` layout and options that only
the power revision gives, and the SRAM lead repair on the routed layout runs only where
``PSCH_SRAM_LEAD_ECO`` is set. The release runs rebuilt release 1.0 (``6_final.v`` of the
base ``6349534d…`` and the strip ``fd68d31d…``), release 1.3 (``5252e092…`` and DEF
``0face4bb…``) and release 1.1 of each outline (base ``61b1ae08…`` and DEF ``ad0dfd15…``,
strip ``5019ce66…`` and DEF ``af0229f1…``) with the digests of their records.

After the run, at 63a9fd2 in the ``lp`` run's build folder, ``make lp-earlier-releases``
rebuilt release 1.1's two revisions, release 1.2's two revisions and release 1.4 and held
their routed netlists and DEFs to the records: ``base-eco`` ``61b1ae08…`` and
``ad0dfd15…``, ``strip-eco`` ``5019ce66…`` and ``af0229f1…``, ``fast`` ``21e8b7ac…`` and
``08dbac54…``, ``fast-strip`` ``aa0d0447…`` and ``65ee3da4…``, ``deep-eco`` ``563c8e54…``
and ``f3b16c62…``, all 10 of 10 digests equal.

CI
--

``.ci/run`` on a clean clone at 63a9fd2, with an empty HOME and an empty build folder, passed
27 of 27 steps in 24 minutes, while other runs shared the machine. The power revision's
steps took 70 s (bench and coverage), 242 s (unit equivalence), 14 s (its fault test),
7 s (unit tests on their mutants), 10 s (synthesis), 33 s (global placement) and 48 s
(early sign-off).

