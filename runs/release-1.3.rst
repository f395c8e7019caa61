Pinyon-PSCH release 1.3
=======================

Release 1.3 is commit a044298; the commits after it change documents and run records
only. It is the derivative ``deep`` of release 1.1 at 117.5 MHz: the function of release
1.1, the WARM interrupt included, with the bin store in five 1024x64 SRAMs, synthesized
against the flow's cell Liberty and laid out anew in a die of its own with 25 spare
islands, with release 1.0's pin names, edges, layers and order. The plan's section
*Derivative with 1024-word bin banks* gives the budget, and the run record *Derivative
with 1024-word bin banks closure* the runs that led here. At a044298 the derivative was
built from the RTL in an empty build folder, with the lock beside the checkout, and signed
off with the release bars::

    make signoff FLOW_VARIANT=deep SIGNOFF_ARGS=--release

The run rebuilds release 1.0's base and checks its routed netlist against the digest of
the release 1.0 record, copies release 1.1's patched sources and applies the derivative's
patch, synthesizes it, lays it out, signs off, runs the own checks and writes and checks
the hand-off views in ``build/handoff/deep``. The record check compares the figures with
the derivative's rows of ``runs/signoff.csv``, which the record run at 441437a wrote.

Verdict
-------

=====================  ==================================================  =========
Revision               Verdict                                             Own steps
=====================  ==================================================  =========
Derivative (``deep``)  ``SIGNOFF PASS psch-deep: 31 passed``; not           14 of 14
                       applicable: rebuilt, levels, faults
=====================  ==================================================  =========

The run took 28 minutes, 21 of them in the sign-off command. Nothing was pending. The frozen check found 0 changes in the ports and the pin
order against release 1.0's routed base of the same build, and the goals check held 11
cycles a sample and the die area of 5,813,323 um2 (at most 5,960,000). The rebuilt release
1.0 base kept the SHA-256 of its routed netlist (own step ``release_digest``,
``6349534d…``). With the release bars the DRC ran the kit's main deck; the record run ran
every rule on a layout whose DEF equals the release's, and found nothing either. The check
lines are in ``runs/psch-deep-release.txt``, written by ``scripts/run_excerpt.sh``.

Figures
-------

==========================================  ==========================================
Figure                                      Derivative (``deep``)
==========================================  ==========================================
Die                                         3039.36 x 1912.68 um, 5,813,323 um2
Core                                        3019.20 x 1890.00 um
Cells at synthesis                          39,052 (sign-off's count)
Cell area, utilization                      820,415 um2, 41.93% (window 41.5 to 42.0%)
Cell area over the low end, under the high  24,482 um2, 4,049 um2
Setup, worst (slow, functional, 8.51 ns)    +0.827 ns
Setup, shift mode (slow)                    +8.520 ns
Hold, worst (fast)                          +0.077 ns
Timed endpoints                             35,453
Static IR drop, VDD and VSS (3% limit)      0.064%, 0.044%
Power (workload at 8.51 ns, typical)        49.2 mW
Wire length                                 3.354 m
DRC markers, LVS                            0, clean
Coverage, lines and branches                99.4%, 99.0%
Mutants, all and control                    27 of 30, 15 of 20
SRAM clock leads, slow                      0.886 to 1.066 ns
SRAM clock leads, fast                      0.374 to 0.463 ns
Crossings, ctrl minus core, worst           0.111 ns (slow)
core_clk insertion at slow                  2.890 to 3.201 ns
Scan chains                                 2 x 946 + 5 x 947, 104 (6,731 flops)
Spares                                      25 islands, 375 cells, 4,400 um2 (0.54%)
Ports and pin order against release 1.0     0 changes
Pins compared with release 1.0's base       409 of 409 kept (names, edges, layers, order)
==========================================  ==========================================

Against release 1.1's base at the same clock (+0.953 ns, 881,345 um2, 50.9 mW), the
derivative keeps 0.13 ns less setup slack with 60,930 um2 fewer cells, and its die is
590,705 um2 (9.2%) smaller than release 1.0's base.

Digests
-------

SHA-256 of the files that the release run wrote, with the layout flow on 8 threads. The
GDS carries the commit time of the checkout as its dates (``scripts/gds_dates.py``), so a
build at a later commit differs in the GDS dates alone:

========================  ================================================================
File                      SHA-256
========================  ================================================================
Synthesized ``psch.v``    b8ccc3951154b7c3a7f7b7b5f6c5d5ff3067575b1a5803c64c22ecda0794f58e
``psch.gds``              c816d9f4fdcb21d8c09390601d79a499942b774a156e47cdab3454cf1c9cbbc5
``6_final.v``             5252e0929e13c1b937091edf15b210f492f293512090073899be79890ad8adc4
``6_final.def``           0face4bb8ab40e607cc37cf53bdb3f33aca4402324d625fc35b984f70ea5b1ac
``psch.lef``              d2e05506ee5f39747d388ea5efc39a3614d6e6af8546aee05eb98a34cb34cf39
========================  ================================================================

The routed netlist and the DEF equal those of the record run at 441437a and of frozen
pass 2, which were built in other folders and another checkout.

Earlier releases
----------------

The derivative's changes to shared scripts keep the releases' behaviour by default (the
floorplan script's base layout, the clock balance, the synthesis script's libraries and
the checks' limits). At 441437a, in a build folder of its own, the layouts of releases 1.0,
1.1 and 1.2 were rebuilt (``make eco-layout FLOW_VARIANT=base-eco`` and ``strip-eco``,
``make final FLOW_VARIANT=fast`` and ``fast-strip``) with the routed netlists and DEFs of
their records:

==============  ====================  ====================
Revision        ``6_final.v``         ``6_final.def``
==============  ====================  ====================
``base``        ``6349534d…``         not recorded
``strip``       ``fd68d31d…``         not recorded
``base-eco``    ``61b1ae08…``         ``ad0dfd15…``
``strip-eco``   ``5019ce66…``         ``af0229f1…``
``fast``        ``21e8b7ac…``         ``08dbac54…``
``fast-strip``  ``aa0d0447…``         ``65ee3da4…``
==============  ====================  ====================

Their sign-off runs were not repeated at this release; the layouts they sign off are
those above.

What stays unchecked
--------------------

- DRC ran without the density rules; the chip's fill and density run must cover the
  block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The sign-off's RTL check rests on 20,000 random cycles for 126 of 23,200 compare
  points (lane accumulator bits), which it notes as not a full proof; its equivalence
  check proves the routed netlist equal to the derivative's synthesized netlist.
- The locked testbench misses mutant 9 of the derivative (the bin write address cut to 9
  bits); the bin store's unit test, an own step, fails on it.
- The IR figure covers the block's own grid only.
- The spare cells are counted and their connections checked, but no metal-only change has
  been made with them.
