Pinyon-PSCH release 1.4
=======================

Release 1.4 is commit e831791; the commits after it change documents and run records
only. It is the derivative's revision ``deep-eco``: release 1.3 with STATUS bit 7 SAT,
made in metal only on release 1.3's routed layout with 21 of its spare cells. The plan's
section *Metal-only change: bin saturation flag* gives the method, and the run record
*Bin saturation flag in metal only* the change and its runs. At e831791 the revision was
built from the RTL in an empty build folder, with the lock beside the checkout, and
signed off with the release bars::

    make signoff FLOW_VARIANT=deep-eco SIGNOFF_ARGS=--release

The run rebuilds release 1.0's two revisions and release 1.3's derivative and checks
their routed netlists, and the derivative's DEF, against the records. It then patches and
synthesizes the derivative's sources, makes the change on the routed derivative, signs
off, runs the own checks and writes and checks the hand-off views in
``build/handoff/deep-eco``. The record check compares the figures with the revision's rows
of ``runs/signoff.csv``, which a ``--record`` run of the checks that give them wrote at
3f7856b.

Verdict
-------

===========================  ==================================================  =========
Revision                     Verdict                                             Own steps
===========================  ==================================================  =========
Change (``deep-eco``)        ``SIGNOFF PASS psch-deep-eco: 31 passed``; not      20 of 20
                             applicable: rebuilt, levels, faults
===========================  ==================================================  =========

The run took 30 minutes, 17 of them in the sign-off command. Nothing was pending. The
frozen check found 0 changes in the ports, pins, pin order, outline, placement, base
layers, clock tree, TopMetal1 and TopVia1 against release 1.3's routed DEF of the same
build, and the goals check held 0 cells added, removed, resized and moved, 49 nets
rerouted (at most 70), 11 cycles a sample and the die area of 5,813,323 um2. The rebuilt
release 1.0 revisions kept the SHA-256 of their routed netlists (own step
``release_digest``, base ``6349534d…``, strip ``fd68d31d…``), and the rebuilt derivative
those of its routed netlist and DEF (``derivative_digest``, ``5252e092…`` and
``0face4bb…``). With the release bars the DRC ran the kit's main deck; a partial run at
47c3165 ran every rule on the change and found nothing either. The check lines are in
``runs/psch-deep-eco-release.txt``, written by ``scripts/run_excerpt.sh``.

Figures
-------

==========================================  ==========================================
Figure                                      Change (``deep-eco``)
==========================================  ==========================================
Die                                         3039.36 x 1912.68 um, 5,813,323 um2
Cells at synthesis of the patched RTL       39,093 (release 1.3: 39,052)
Cell area, utilization                      820,415 um2, 41.93% (window 41.5 to 42.0%)
Cells added, removed, resized, moved        0, 0, 0, 0
Spares used                                 21 in islands i01, i02, i08 and i16
Nets rerouted                               49 (goal at most 70)
Masks that differ from release 1.3          Metal2 to Metal5, Via1 to Via4
Setup, worst (slow, functional, 8.51 ns)    +0.827 ns
Setup, shift mode (slow)                    +7.714 ns
Hold, worst (fast)                          +0.076 ns
Timed endpoints                             35,463
Static IR drop, VDD and VSS (3% limit)      0.064%, 0.044%
Power (workload at 8.51 ns, typical)        49.2 mW
Wire length                                 3.360 m
DRC markers, LVS                            0, clean
Equivalence with the patched RTL's netlist  6 of 6 items
Testbench on the patched RTL (bench check)  16 of 16 items
Coverage, lines and branches                99.4%, 99.0%
Mutants, all and control                    28 of 30, 15 of 20
SRAM clock leads, slow                      0.886 to 1.064 ns
SRAM clock leads, fast                      0.374 to 0.462 ns
Crossings, ctrl minus core, worst           0.111 ns (slow)
core_clk insertion at slow                  2.888 to 3.199 ns
Scan chains, each flushed                   7 x 947, 104 (6,733 flops)
Pins compared with release 1.3              409 of 409 in layer, shape and position
==========================================  ==========================================

The derivative keeps release 1.1's four clock gates (the three lanes' and the bin path's),
and the power revision's check of a buffer level behind each gate does not apply to it.
Against release 1.3, the worst setup and hold paths are the same, and shift mode keeps
0.81 ns less setup slack (+8.520 ns), on the 1,020 um of scan links of the clamp flop.

Digests
-------

SHA-256 of the files that the release run wrote, with the layout flow on 8 threads. The
GDS carries the commit time of the checkout as its dates (``scripts/gds_dates.py``):

========================  ================================================================
File                      SHA-256
========================  ================================================================
Synthesized ``psch.v``    ba5009d79c71369abb1a0d6189112cd6cf1fb385ae17f4e5d20058c965dab887
``psch.gds``              2a504f20bd93fbfb4b65e78dcd13286f13c530e79cc53266b3ddbd8c8cd0b91b
``6_final.v``             563c8e5496b11abd3f51ecc1a5e545b3a9b11a44e20ddc5da1fd84e11939310d
``6_final.def``           f3b16c62729f071527b7ae5775ebfba0b53ec04212104f93d160cf18692ea668
``psch.lef``              d2e05506ee5f39747d388ea5efc39a3614d6e6af8546aee05eb98a34cb34cf39
========================  ================================================================

The routed netlist and DEF equal those of the change stage's runs at 47c3165 and
3f7856b in another build folder and checkout. The abstract LEF equals release 1.3's.

Earlier releases
----------------

Release 1.4's changes to shared scripts keep the releases' behaviour by default (the
cone tool's netlist reader, the spare census, the scan flush, the floorplan check and the
pin comparison gain options that only release 1.4 gives, and the layout settings name
the 1024x64 for ``deep-eco`` as for ``deep``). At e831791, in the release run's build
folder after the run, releases 1.1 and 1.2 were rebuilt (``make eco-layout
FLOW_VARIANT=base-eco`` and ``strip-eco``, ``make final FLOW_VARIANT=fast`` and
``fast-strip``) with the routed netlists and DEFs of their records, and the release run
itself rebuilt releases 1.0 and 1.3:

==============  ====================  ====================
Revision        ``6_final.v``         ``6_final.def``
==============  ====================  ====================
``base``        ``6349534d…``         not recorded
``strip``       ``fd68d31d…``         not recorded
``base-eco``    ``61b1ae08…``         ``ad0dfd15…``
``strip-eco``   ``5019ce66…``         ``af0229f1…``
``fast``        ``21e8b7ac…``         ``08dbac54…``
``fast-strip``  ``aa0d0447…``         ``65ee3da4…``
``deep``        ``5252e092…``         ``0face4bb…``
==============  ====================  ====================

The cone tool with its new reader gives release 1.1's figures of its record (+64 in the
cones, +9 in the registers and their own logic). The earlier releases' sign-off runs were
not repeated at this release; the layouts they sign off are those above.

What stays unchecked
--------------------

- The SAT tests judge a START or ABORT only within its write's window, so the set-wins
  rule at the edge of an accepted START and the aborted dwell's last bin write (29 edges,
  measured by probes on the RTL) are not tested to the edge.
- The mutant draw of the patched RTL put no mutant on a line that the patch adds or
  changes, so the new lines rest on the SAT tests and on the scratch copies with wrong
  RTL that they fail.
- The carries that the change taps were matched over random states; the equivalence
  check proves the whole change against the patched RTL's netlist.
- The 254 unused spare gates and flops stay tied and are counted, but not tested.
- DRC ran without the density rules; the chip's fill and density run must cover the
  block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The sign-off's RTL check rests on random cycles for the lane accumulator bits, which
  it notes as not a full proof.
- The locked testbench misses the derivative's mutant of the bin write address cut to 9
  bits; the bin store's unit test, an own step, fails on it.
- The IR figure covers the block's own grid only.
