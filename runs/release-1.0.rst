Pinyon-PSCH release 1.0
=======================

Release 1.0 is commit 801b85f. At that commit both revisions were rebuilt from the
RTL in an empty build folder and signed off with the release bars, the base first
and the strip revision once the base's layout was written, side by side::

    make signoff SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=strip SIGNOFF_ARGS=--release

Each run's last step wrote and checked the revision's hand-off views in
``build/handoff/base`` and ``build/handoff/strip``. The release runs compare their
figures with ``runs/signoff.csv``, which the closure runs at 4094689 wrote (run
record *Closure of both revisions*); the sign-off command refuses ``--record``
together with ``--release``.

Verdicts
--------

=============  ===========================================================  =========
Revision       Verdict                                                      Own steps
=============  ===========================================================  =========
Base           ``SIGNOFF PASS psch-base: 30 passed``; not applicable:       10 of 10
               frozen, rebuilt, levels, faults
Strip          ``SIGNOFF PASS psch-strip: 31 passed``; not applicable:      10 of 10
               rebuilt, levels, faults
=============  ===========================================================  =========

Both runs took 25 minutes from the empty folder, side by side. Nothing was pending.
The record check passed in each (15 of 15 items: all 13 figures recorded by the
closure runs were measured again, each within 2% of its record),
and the goals check held the die area under the specification's 6,404,100 um2. With
the release bars the DRC ran the kit's main deck (590 rules) and not its extra rules,
which the sign-off leaves out of a release of over 10,000 cells; the closure runs at
4094689 ran 862 rules, the extra rules included, on layouts whose DEF and netlist
equal the release's, and found nothing either.

The check lines are in ``runs/psch-base-release.txt`` and
``runs/psch-strip-release.txt``, written by ``scripts/run_excerpt.sh``.

Figures
-------

=========================================  ======================  ======================
Figure                                     Base                    Strip revision
=========================================  ======================  ======================
Die                                        3190.56 x 2007.18 um    3190.56 x 1757.70 um,
                                                                   from y = 249.48 um
Die area (goal at most 6,404,100 um2)      6,404,028 um2           5,608,047 um2
Cells at synthesis (the same netlist)      41,458                  41,458
Cell area, utilization                     881,120 um2, 41.9%      881,974 um2, 47.9%
Setup, worst (slow, functional)            +0.953 ns               +1.026 ns
Hold, worst (fast)                         +0.056 ns               +0.075 ns
Timed endpoints                            37,893                  37,893
Static IR drop, VDD and VSS (3% limit)     0.051%, 0.053%          0.055%, 0.061%
Power                                      50.9 mW                 51.2 mW
Wire length                                3.716 m                 3.780 m
DRC markers, LVS                           0, clean                0, clean
SRAM clock leads (slow)                    0.542 to 0.713 ns       0.528 to 0.733 ns
Crossings, ctrl minus core, worst (slow)   0.092 ns                0.051 ns
Frozen against the base                    not applicable          0 changes in ports,
                                                                   pins and pin order
Pins compared with the base                                        409 of 409 kept
=========================================  ======================  ======================

Digests
-------

SHA-256 of the files that the release runs wrote, with the layout flow on 8 threads
(``LAYOUT_CORES`` in the layout tool's make include):

=========  ==================  ================================================================
Revision   File                SHA-256
=========  ==================  ================================================================
Base       ``psch.gds``        c78835c0733dad7e503a10c27effaa4546516d9eb0c1ba07cf4437aefde3dc4e
Base       ``6_final.v``       6349534d654b7b4a6d5378a2f89ba15c909e8a6051822f7ebbbfd790fac74d4c
Base       ``psch.lef``        87efc4d22f7747c0e093fa4efcfa2fb95f106b85f96bf8d0535b70fd3f29d599
Strip      ``psch.gds``        8ed46cc394c2a489f711d26d2a141c9775165c746e5d90df44960f0326a996e4
Strip      ``6_final.v``       fd68d31daf4c2c2649dded96db8e2c3cec3fa35871d2f3c129aa491794a1fb81
Strip      ``psch.lef``        418653d53bacd5259c703d0102a4e4b19535357a828935503f38dfa045b9eeb5
=========  ==================  ================================================================

``psch.gds`` is the hand-off copy of the flow's ``6_final.gds`` (the same digest),
``6_final.v`` the routed netlist in ``build/flow/results/ihp-sg13g2/psch/REVISION``,
and ``psch.lef`` the abstract in ``build/handoff/REVISION``.

The GDS carries the commit time of 801b85f in its dates (``scripts/gds_dates.py``),
so a rebuild at another commit differs in those bytes only; the DEF and netlist of
the closure build at 4094689 equal the release's.

The base was built a second time from an empty build folder, in a fresh clone at
801b85f (``make final FLOW_VARIANT=base``, then ``make views-extract`` and
``scripts/handoff.py lef`` for the abstract), while the release runs went on. Its
GDS, routed netlist, DEF and abstract have the same SHA-256 as the release run's:
the GDS digests agree. Before ``scripts/gds_dates.py`` the merge's time stamps made
two builds of one layout differ in the GDS alone (run record *Closure of both
revisions* names the change).

Not run or not checked
----------------------

- DRC ran without the density rules; the chip's fill and density run must cover
  the block's area.
- The 15 SRAMs are the kit's black boxes in DRC and LVS.
- The sign-off's RTL check rests on 20,000 random cycles for 123 (base) and 126 (strip) of 25,624
  compare points (lane accumulator bits), which it notes as not a full proof; the
  equivalence check of the placed and stitched netlist in CI is a proof with
  ``scan_en`` at 0.
- Mutants that survive are listed in the run record *Mutants*, with why no test at
  the ports can see them.
- The IR-drop figure counts the block's own grid only, fed where the chip's
  TopMetal2 straps cross its pins; the chip's grid comes on top.
- The timing views were checked for completeness and corner order by
  ``scripts/handoff.py``; no chip-level timing run has read them.
- The second build from an empty folder covered the base only, through the GDS and
  the abstract; the strip revision was built once.
