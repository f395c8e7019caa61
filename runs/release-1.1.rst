Pinyon-PSCH release 1.1
=======================

Release 1.1 is commit 91ac1da; the commits after it change documents, run records and
comments only. It is release 1.0 (commit 801b85f) with the WARM
interrupt added as an ECO on the routed layouts of both revisions; the run record *WARM
interrupt ECO* describes the edit. At 91ac1da both ECO revisions were built from the RTL
in an empty build folder and signed off with the release bars, the base first and the
strip revision once the base's layout of release 1.0 was written, side by side::

    make signoff FLOW_VARIANT=base-eco SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=strip-eco SIGNOFF_ARGS=--release

Each run rebuilds the revision's release 1.0 layout, checks its routed netlist against
the digest of the release 1.0 record, synthesizes the patched RTL, runs the ECO stage,
signs off, runs the own checks and writes and checks the hand-off views in
``build/handoff/base-eco`` and ``build/handoff/strip-eco``. The release runs compare
their figures with ``runs/signoff.csv``, whose rows for both ECO revisions the record
runs at 6c93f4d wrote.

Verdicts
--------

=============  ===========================================================  =========
Revision       Verdict                                                      Own steps
=============  ===========================================================  =========
Base           ``SIGNOFF PASS psch-base-eco: 31 passed``; not applicable:   12 of 12
               rebuilt, levels, faults
Strip          ``SIGNOFF PASS psch-strip-eco: 31 passed``; not applicable:  12 of 12
               rebuilt, levels, faults
=============  ===========================================================  =========

The base's run took 21 minutes and the strip's 20, side by side. Nothing was pending.
The frozen check found 0 changes in ports, pins, pin order, outline and placement against
each revision's own release 1.0 layout, the goals check held the ECO's four targets and
the specification's two, and the record check passed 15 of 15 items. With the release
bars the DRC ran the kit's main deck (590 rules); the record runs ran all 862, the extra
rules included, on layouts whose DEF equals the release's, and found nothing either. The
check lines are in ``runs/psch-base-eco-release.txt`` and
``runs/psch-strip-eco-release.txt``, written by ``scripts/run_excerpt.sh``.

Release 1.0 in this checkout
----------------------------

The RTL, testbench and constraints of release 1.0 are unchanged at 91ac1da, and its
scripts and configurations changed only where release 1.1 needed a hook: each revision's
sign-off configuration names its design and synthesized netlist (they were in the shared
file), the Makefile includes ``eco/eco.mk`` and sends the ``*-eco`` revisions to
``eco/signoff.sh``, the pin comparison has an option for a revision that keeps the base's
outline, CI runs the patched bench, and the tools' make include has the ECO stage. In both
release runs the rebuilt routed netlist of release 1.0 kept the SHA-256 of the release 1.0
record (own step ``release_digest``): base ``6349534d…``, strip ``fd68d31d…``.
Release 1.0's own sign-off was run again at 91ac1da (section *Release 1.0 at
91ac1da*).

Figures
-------

=========================================  ======================  ======================
Figure                                     Base                    Strip revision
=========================================  ======================  ======================
Die                                        3190.56 x 2007.18 um    3190.56 x 1757.70 um,
                                                                   from y = 249.48 um
Cells at synthesis of the patched RTL      41,222                  41,222
Cells added by the ECO (goal at most 18)   13                      13
Start cells moved or removed (goal 0)      0 and 0                 0 and 0
Nets rerouted (goal at most 47)            41                      40
Cell area, utilization                     881,345 um2, 41.9%      882,199 um2, 47.9%
Setup, worst (slow, functional)            +0.953 ns               +1.026 ns
Setup, shift mode (slow)                   +7.691 ns               +8.207 ns
Hold, worst (fast)                         +0.056 ns               +0.075 ns
Timed endpoints                            37,903                  37,903
Static IR drop, VDD and VSS (3% limit)     0.051%, 0.053%          0.055%, 0.061%
Power                                      50.9 mW                 51.2 mW
Wire length                                3.718 m                 3.782 m
DRC markers, LVS                           0, clean                0, clean
Coverage, lines and branches               99.4%, 99.0%            99.4%, 99.0%
Mutants, all and control                   27 of 30, 15 of 20      27 of 30, 15 of 20
SRAM clock leads (slow)                    0.542 to 0.713 ns       0.528 to 0.733 ns
Crossings, ctrl minus core, worst (slow)   0.092 ns                0.053 ns
Scan chains                                997 + 6 x 995, 104      997 + 6 x 995, 104
Pins compared with the base of release     409 of 409 kept         409 of 409 kept
1.0
=========================================  ======================  ======================

Setup and hold equal release 1.0's to the picosecond, with ten more timed endpoints than
release 1.0's 37,893. The cell area grew by 225 um2 in each revision.

Digests
-------

SHA-256 of the files that the release runs wrote, with the layout flow on 8 threads. The
GDS carries the commit time of 91ac1da as its dates (``scripts/gds_dates.py``), so a
build at a later commit differs in the GDS dates alone:

=========  ==================  ================================================================
Revision   File                SHA-256
=========  ==================  ================================================================
Base       ``psch.gds``        9e3c23a585ac44e0669c93fce9b419bfb6da5d9e39a7ff347bf6d8bfaa0feb92
Base       ``6_final.v``       61b1ae0811df1c98ee9bd82f795a1297aabac3edf2f5f838cd43727f7a03b065
Base       ``6_final.def``     ad0dfd15908911204573a85a878e5a6a11a148207a63f6957da355335bcd822c
Base       ``psch.lef``        87efc4d22f7747c0e093fa4efcfa2fb95f106b85f96bf8d0535b70fd3f29d599
Strip      ``psch.gds``        042d32ed37262bb4ce69dcf35c90738800bc5965cd5f7d16540767ad6abff722
Strip      ``6_final.v``       5019ce6657c1327b9a7125c091287e8e3bf198627f1656545f4962477b4f3412
Strip      ``6_final.def``     af0229f142795cae7ddf65bf4abcdc5d5fe1b8cd6b5923bd5640b13ab5b35a47
Strip      ``psch.lef``        418653d53bacd5259c703d0102a4e4b19535357a828935503f38dfa045b9eeb5
=========  ==================  ================================================================

The abstracts equal release 1.0's byte for byte. The routed netlists and DEFs equal those
of the record runs at 6c93f4d, which were built in another folder.

Release 1.0 at 91ac1da
----------------------

In the same build folder, after the release runs, ``make signoff SIGNOFF_ARGS=--release``
gave ``SIGNOFF PASS psch-base: 30 passed`` (not applicable: frozen, rebuilt, levels,
faults) and ``make signoff FLOW_VARIANT=strip SIGNOFF_ARGS=--release`` gave ``SIGNOFF
PASS psch-strip: 31 passed`` (not applicable: rebuilt, levels, faults), each with 10 of
10 own steps, the record check against release 1.0's rows included. So this checkout
still rebuilds and signs off release 1.0, with the routed netlists of its release record.
Its GDS files carry the commit time of 91ac1da as their dates; copies dated with the
commit time of 801b85f (``SOURCE_DATE_EPOCH`` for ``scripts/gds_dates.py``) have the
SHA-256 of the release 1.0 record (``c78835c0…`` and ``8ed46cc3…``), and so do both
abstracts (``87efc4d2…`` and ``418653d5…``).

What stays unchecked
--------------------

- DRC ran without the density rules; the chip's fill and density run must cover the
  block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The sign-off's RTL check rests on random cycles for 121 (base) and 126 (strip) of
  25,630 compare points; its equivalence check proves each ECO layout equal to the
  synthesized patched RTL.
- The mutant draw put no mutant into the WARM logic; the run record *WARM interrupt ECO*
  gives the faults planted there by hand and the cases that the bench does not reach.
- The IR figure covers the block's own grid only.
- The release builds were made once; the routed netlists and DEFs of the record runs,
  built in another folder, are equal to them.
