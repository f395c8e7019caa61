Pinyon-PSCH release 1.6
=======================

Release 1.6 is commit 5c05186. The commits after it change documents and run records,
make ``compact-trial`` write the placed DEF before its crossing count and add the digest
file ``eco/release-1.6-compact.sha256``, none of which a build result depends on.
It is the compact outline ``compact`` of a second product: release 1.5's base netlist, by
digest, laid out anew at 59.57% utilization in a die of 2721.12 x 1606.50 um
(4,371,479 um2, the product's slot at most 4,400,000 um2), with release 1.0's edges and
every pin's name, layer, shape and order along its edge. The plan's section *Compact
outline at 60% utilization* gives the design, and the run record *Compact outline* the
trials and passes. At 5c05186 the outline was built from the RTL in an empty build folder,
with the lock beside the checkout, and signed off with the release bars::

    make signoff FLOW_VARIANT=compact SIGNOFF_ARGS=--release

The run rebuilds release 1.0's base and release 1.5's base and checks their routed
netlists and DEFs, and release 1.5's synthesized netlist, against the records, runs the
sign-off's power check on release 1.5's base, and rebuilds release 1.1's base, checks it
against its record and runs the power check on it. It then lays out the outline, checks
its feed points, signs it off, runs the own checks and writes and checks the hand-off views
in ``build/handoff/compact``. The record check compares the figures with the outline's rows
of ``runs/signoff.csv``, which a ``--record`` run of the checks that give them wrote at
8ebd924.

Verdict
-------

=============  ==================================================  =========
Revision       Verdict                                             Own steps
=============  ==================================================  =========
``compact``    ``SIGNOFF PASS psch-compact: 31 passed``; not       26 of 26
               applicable: rebuilt, levels, faults
=============  ==================================================  =========

The run took 35 minutes, 16.5 of them in the sign-off command, while CI ran on the same
machine. Nothing was pending. The frozen check found 0 changes in the ports and the pin
order against release 1.0's routed base of the same build. The goals check held 11 cycles
a sample, the die area and the power. The rebuilt releases kept their digests (own steps
``release_digest``, ``synth_digest``, ``release_1_5_digest`` and ``release_1_1_digest``).
With the release bars the DRC ran the kit's main deck of 590 rules. A sign-off run without
the release bars in the working checkout, on a layout with the release's routed netlist
and DEF digests, ran all 862 rules and found 0 markers, and passed all 31 checks. The
check lines are in ``runs/psch-compact-release.txt``, written by ``scripts/run_excerpt.sh``.

Figures
-------

===========================================  ======================================
Figure                                       ``compact``
===========================================  ======================================
Power (workload at 8.51 ns, typical)         25.211 mW
Release 1.5's base and release 1.1's base,   26.418 mW and 50.887 mW
same run
Die                                          2721.12 x 1606.50 um, 4,371,479 um2
                                             (at most 4,400,000)
Core                                         2700.96 x 1583.82 um, 4,277,834 um2
Cell area, utilization                       794,633 um2, 59.57% (window 59.5 to 60.0%)
Cells at synthesis, clock gates              30,960, 132
Setup, worst (slow, functional, 8.51 ns)     +0.848 ns
Setup, shift mode (slow)                     +8.078 ns
Hold, worst (fast)                           +0.051 ns
Timed endpoints                              38,285
Static IR drop, VDD and VSS (3% limit)       0.041%, 0.047%
Wire length                                  3.540 m
DRC markers, LVS                             0, clean
Equivalence with the synthesized netlist     6 of 6 items
Synthesized netlist against release 1.5      the same digest
Coverage, lines and branches                 99.4%, 98.8%
Mutants, all and control                     27 of 30, 17 of 20
Clock gates followed by a buffer             132 of 132
SRAM pin edges with 80 um clear              15 of 15
SRAM clock leads, slow                       0.550 to 0.725 ns
SRAM clock leads, fast                       0.251 to 0.318 ns
Crossings, ctrl minus core, worst            0.033 ns (slow)
core_clk insertion at slow                   2.334 to 2.808 ns
Scan chains, each flushed                    5 x 995, 2 x 996, 104 (7,071 flops)
Signal pins against release 1.0's base       409 of 409 by name, edge, layer, shape
                                             and order
Supply straps                                31 VDD and 30 VSS on TopMetal1, 4 um
===========================================  ======================================

Against release 1.5's base in the same run, the clock tree's power falls by 1.228 mW
(6.481 to 5.253 mW) over the smaller die, and the other classes move by under 0.2 mW. The
power tables against both releases are ``build/compact/power-against-1.5.rst`` and
``power-against-1.1.rst`` of the run.

Digests
-------

SHA-256 of the files that the release run wrote, with the layout flow on 8 threads. The
GDS carries the commit time of the checkout as its dates (``scripts/gds_dates.py``), and
``eco/release-1.6-compact.sha256`` holds the routed netlist's and DEF's:

=======================  ================================================================
File                     SHA-256
=======================  ================================================================
Synthesized ``psch.v``   ca33300bb3515f5e3dbc578e7ab8e37c6668e92d2552894089d3a727bb0c4f12
``6_final.v``            b71ede7934eaf453a6c948c1e93320dba36d86b03840a438ae875a32ddd578a8
``6_final.def``          9a308b8dd62c15cc136bd85adcba0a4a36a1134c030f973863e7440ceea217fb
``psch.gds``             7ff518012e675242386688d853504dbf712c4d37658b57765438ffd30fd9dc25
``psch.lef``             826bdf21a373cb613c138a97d61b9d9d8eb328e63432a3a03dabad752f96bead
=======================  ================================================================

The synthesized netlist equals release 1.5's, and the routed netlist and DEF equal those
of the record run's layout in another build folder and checkout.

Hand-off set
------------

``build/handoff/compact`` holds ``psch.gds``, the abstract ``psch.lef`` (``ORIGIN 0 0``,
``SIZE 2721.12 BY 1606.5``), the netlists ``psch.v`` and ``psch_pg.v``, SPEF for the slow,
typical and fast corners, the SDC of both modes, Liberty views for each mode and corner,
each written in a session of its own with one corner loaded, ``scan_chains.txt``,
``pins_against_base.txt`` and ``pin_positions.txt``, which lists each signal pin's offset
along its edge in release 1.0's base and in the compact outline. The integration notes'
section *Release 1.6* gives what changes for the chip. ``runs/psch-compact-pin-offsets.txt``
is that table, written again after the run from the run's two DEFs by
``scripts/check_outline.py --new-outline``, which now heads it with a line that names the
script. Its other lines equal the hand-off's ``pin_positions.txt``.

Earlier releases
----------------

The outline's changes to shared scripts keep the other releases' behaviour by default: the
floorplan script gains a ``compact`` layout, and the Metal2 cut, the macro halo, the
placement density and the SRAM output buffers of the routed ECO change only where the
compact outline's settings in ``flow/config.mk`` set them. The release run rebuilt release
1.0's base (``6_final.v`` ``6349534d…``), release 1.5's base (``603917d5…`` and DEF
``1ebfa239…``, synthesized netlist ``ca33300b…``) and release 1.1's base (``61b1ae08…`` and
DEF ``ad0dfd15…``) with the digests of their records.

After the run, at 5c05186 in the same build folder, ``make compact-earlier-releases``
rebuilt release 1.0's strip, release 1.3, release 1.1's two revisions, release 1.2's two
revisions and release 1.4 and held their routed netlists and DEFs to the records:
``strip`` ``fd68d31d…``, ``deep`` ``5252e092…`` and ``0face4bb…``, ``base-eco``
``61b1ae08…`` and ``ad0dfd15…``, ``strip-eco`` ``5019ce66…`` and ``af0229f1…``, ``fast``
``21e8b7ac…`` and ``08dbac54…``, ``fast-strip`` ``aa0d0447…`` and ``65ee3da4…``,
``deep-eco`` ``563c8e54…`` and ``f3b16c62…``, all 13 of 13 digests equal (11 minutes).

CI
--

``.ci/run`` on a clean clone at 5c05186, with an empty HOME and an empty build folder, passed
30 of 30 steps in 23.5 minutes, while the release run shared the machine, and again at
f47354c, after the documents and the pin table's header line, in 22 minutes. The compact
outline's steps took 1 s (synthesis digest), 28 s (global placement) and 49 s (early
sign-off).
