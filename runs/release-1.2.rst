Pinyon-PSCH release 1.2
=======================

Release 1.2 is commit a96ff7b; the commits after it change documents and run records
only. It is the speed grade of release 1.1 at 135 MHz: the function of release 1.1, the
WARM interrupt included, laid out anew from the patched RTL synthesized for 7.40 ns, in
release 1.0's dies and pins, in the revisions ``fast`` (base outline) and
``fast-strip``. The plan's section *Speed grade 135 MHz* gives the budget, and the run
record *Speed grade 135 MHz closure* the path classes and the runs that led here. At
a96ff7b both revisions were built from the RTL in an empty build folder and signed off
with the release bars, the base first and the strip revision once the grade's base
layout was written, side by side::

    make signoff FLOW_VARIANT=fast SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=fast-strip SIGNOFF_ARGS=--release

Each run rebuilds the revision's release 1.0 layout, checks its routed netlist against
the digest of the release 1.0 record, copies release 1.1's patched sources, synthesizes
them for 7.40 ns, lays the revision out, signs off, runs the own checks and writes and
checks the hand-off views in ``build/handoff/fast`` and ``build/handoff/fast-strip``.
The release runs compare their figures with ``runs/signoff.csv``, whose rows for both
revisions the record runs at 5814971 wrote (the power figure at a96ff7b, see *Speed
grade 135 MHz closure*, section *Record runs*).

Verdicts
--------

==========================  ==============================================  =========
Revision                    Verdict                                         Own steps
==========================  ==============================================  =========
Base (``fast``)             ``SIGNOFF PASS psch-fast: 31 passed``; not      12 of 12
                            applicable: rebuilt, levels, faults
Strip (``fast-strip``)      ``SIGNOFF PASS psch-fast-strip: 31 passed``;    13 of 13
                            not applicable: rebuilt, levels, faults
==========================  ==============================================  =========

The base's run took 25 minutes and the strip's 25, the strip started five minutes after
the base. Nothing was pending. The frozen check found 0 changes in ports, pins, pin order
and outline against each revision's release 1.0 layout, the goals check held 11 cycles a
sample and the die area, and the record check passed 15 of 15 items against the rows of
the record runs. Both rebuilt release 1.0 layouts kept the SHA-256 of their routed
netlists (own step ``release_digest``: base ``6349534d…``, strip ``fd68d31d…``). The
strip's extra own step ``pins_grade_base`` compared its 409 pins with the grade's routed
base and found them kept. With the release bars the DRC ran the kit's main deck
(590 rules); the record runs ran all 862, the extra rules included, on layouts whose
DEF equals the release's, and found nothing either. The check lines are in
``runs/psch-fast-release.txt`` and ``runs/psch-fast-strip-release.txt`` (and those of the
record runs in ``runs/psch-fast-signoff.txt`` and ``runs/psch-fast-strip-signoff.txt``),
written by ``scripts/run_excerpt.sh``.

Figures
-------

=========================================  ======================  ======================
Figure                                     Base (``fast``)         Strip (``fast-strip``)
=========================================  ======================  ======================
Die                                        3190.56 x 2007.18 um    3190.56 x 1757.70 um,
                                                                   from y = 249.48 um
Cells at synthesis for 7.40 ns             40,956                  40,956
Cells without buffers and ties             38,327                  38,327
Cell area, utilization                     882,386 um2, 41.9%      881,114 um2, 47.9%
Cell area under the cap of 886,870 um2     4,484 um2               5,756 um2
Setup, worst (slow, functional, 7.40 ns)   +0.259 ns               +0.229 ns
Setup, shift mode (slow)                   +7.724 ns               +8.065 ns
Hold, worst (fast)                         +0.049 ns               +0.049 ns
Timed endpoints                            37,903                  37,903
Static IR drop, VDD and VSS (3% limit)     0.061%, 0.058%          0.061%, 0.080%
Power (workload at 7.40 ns, typical)       59.9 mW                 60.0 mW
Wire length                                3.800 m                 3.748 m
DRC markers, LVS                           0, clean                0, clean
Coverage, lines and branches               99.4%, 99.0%            99.4%, 99.0%
Mutants, all and control                   27 of 30, 15 of 20      27 of 30, 15 of 20
SRAM clock leads, slow                     0.845 to 1.128 ns       0.770 to 0.994 ns
SRAM clock leads, fast                     0.353 to 0.468 ns       0.360 to 0.434 ns
Crossings, ctrl minus core, worst          0.082 ns (slow)         0.094 ns (slow)
core_clk insertion at slow                 3.296 to 3.597 ns       3.260 to 3.616 ns
Scan chains                                5 x 995 + 2 x 996, 104  5 x 995 + 2 x 996, 104
Ports, pins, pin order, outline against    0 changes               0 changes
release 1.0
Pins compared with the base of release     409 of 409 kept         409 of 409 kept
1.0
=========================================  ======================  ======================

Against release 1.1 at 8.51 ns, the grade keeps 0.26 and 0.23 ns of setup slack at a
clock 1.11 ns shorter, with about 1,000 um2 more cells in the base (881,345 um2 in
release 1.1) and 1,100 um2 less in the strip (882,199 um2). By the sign-off's count the
synthesized netlist has 251 fewer cells than release 1.1's (41,207).

Digests
-------

SHA-256 of the files that the release runs wrote, with the layout flow on 8 threads. The
GDS carries the commit time of a96ff7b as its dates (``scripts/gds_dates.py``), so a
build at a later commit differs in the GDS dates alone:

=========  ========================  ================================================================
Revision   File                      SHA-256
=========  ========================  ================================================================
Both       synthesized ``psch.v``    fd5cba64f0c3e4a6d9a928662704dab92eb954afb3965dac846c4fcd2ca151df
Base       ``psch.gds``              47135a94d442cbe605f587fab7275e2fa7bbd6fe82e82d1544151ffd4b7b33e2
Base       ``6_final.v``             21e8b7ac9d259358c358e01551fd10ddc036a8767e550bb1fd33b394492e46a1
Base       ``6_final.def``           08dbac5412be1309c799c57dfef63a37fa036e6915ad1318cfd3810709476286
Base       ``psch.lef``              a76454582e3e30513c897e91d123c5597ba900647fe40dfa0d7fbfec409de565
Strip      ``psch.gds``              ca4d316c210d2de64c938c166b0c1ea4da072cfdaaeecc42608fe36221340245
Strip      ``6_final.v``             aa0d0447b493448fe2fed81b12f194bdb476f877a80001004612713ef599b520
Strip      ``6_final.def``           65ee3da464aea39c7ba055b5bb311b9f534dc84bff8b8d3ea6e441c92c3f2c02
Strip      ``psch.lef``              d12817375863052e37d1312c25b61ad9066c40c2617aff8fb7765e035fbe7f07
=========  ========================  ================================================================

The synthesized netlist, the routed netlists and the DEFs equal those of the record runs
at 5814971, which were built in another folder. The abstracts differ from release 1.0's
only in their antenna lines (*Pinyon-PSCH integration notes*, section *Release 1.2*).

Release 1.1 at fd59a6a
----------------------

The grade's changes to shared scripts keep release 1.1's behaviour by default (the
SDC's period, the SRAM window of the clock balance and of the insertion check). In the
build folder of the release runs and after them, at fd59a6a, ``make signoff
FLOW_VARIANT=base-eco SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS psch-base-eco: 31
passed`` and ``FLOW_VARIANT=strip-eco`` gave ``SIGNOFF PASS psch-strip-eco: 31 passed``
(not applicable: rebuilt, levels, faults), each with 12 of 12 own steps, the record
check against release 1.1's rows included. Their routed netlists, DEFs and abstracts have
the SHA-256 of the release 1.1 record (``61b1ae08…``, ``ad0dfd15…``, ``87efc4d2…`` for the
base; ``5019ce66…``, ``af0229f1…``, ``418653d5…`` for the strip revision).

What stays unchecked
--------------------

- DRC ran without the density rules; the chip's fill and density run must cover the
  block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The sign-off's RTL check rests on 20,000 random cycles for 125 of 25,630 compare
  points (lane accumulator bits), which it notes as not a full proof; its equivalence
  check proves each routed netlist equal to the grade's synthesized netlist.
- The mutant draw and coverage are those of release 1.1's patched RTL, which the grade
  does not change; the mutants that survive are listed in *Pinyon-PSCH runs*, section
  *Mutants*.
- The IR figure covers the block's own grid only.
- Synthesis reads the kit's newer standard-cell Liberty, the flow and sign-off the
  platform's (*Pinyon-PSCH tools*, section *Speed grade 135 MHz*).
- In the 512x64 read path, two gates (the capture register's load enable) stand
  between DOUT and the capture register's D; the plan's budget counts them and the
  sign-off times the path (DOUT captures at +0.453 ns in the base and +0.438 ns in the
  strip by the re-timing of the record runs' layouts).
