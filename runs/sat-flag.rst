Bin saturation flag in metal only
=================================

Release 1.4 adds STATUS bit 7 SAT (*Pinyon-PSCH interface*) to the derivative ``deep`` as
a metal-only change of release 1.3's routed layout, with the derivative's spare cells. The
method is in the plan's section *Metal-only change: bin saturation flag*. The RTL and bench
changes are the patches ``eco/sat_flag_rtl.patch`` and ``eco/sat_flag_bench.patch``, which
``make sat-source`` applies to a copy in ``build/deep-eco/src``. ``eco/sat_taps.py`` finds
the nets to tap, and ``eco/sat_flag.tcl`` makes the change as the flow stage
``make sat-layout FLOW_VARIANT=deep-eco``. The figures come from the change stage of the
release run at e831791, whose routed netlist and DEF have the same SHA-256 as those of the
stage's runs at 47c3165 and 3f7856b in another build folder, and from the sign-off runs
named in each section.

The patch and its logic difference
----------------------------------

The patch adds the clamp register ``u_bins.clamp`` and the sticky bit ``u_regs.sat``, and
returns ``sat`` in bit 7 of a STATUS read. Synthesis of the patched copy gave 39,093 cells
against 39,052 for release 1.3, so, as for release 1.1, the fan-in cones of the changed
registers (``make sat-cones``) give the difference:

================================================  ===========  ===========  ==========
Cells                                             Release 1.3  Release 1.4  Difference
================================================  ===========  ===========  ==========
Cone of ``ack_rdata[7]``                          179          213          +34
Cones of ``clamp`` and ``sat``                    none         260, 50
The three cones together                          179          514          +335
The registers and the logic that only they use    26           34           +8
================================================  ===========  ===========  ==========

The reference takes the carries from inside its adders. The layout's adders have other
internal nets, so the change builds the same functions from the nets that it can tap and
the island types, with 19 gates and the two flops where the reference adds six gates.

The taps
--------

``eco/sat_taps.py`` lists each function's nets in release 1.3's routed netlist:

==========================================  ================  =======================================
Function                                    Nets              How the net was matched
==========================================  ================  =======================================
START command, not                          ``_00801_``       all 262,144 states of 18 registers
START accepted in this state                ``_00796_``       all 2,048 states of 11 registers
STATUS select (address 4, no write)         ``_30459_``       all 2,048 states of 11 registers
pending request                             13 copies         all 16 states of 4 registers
carry of hypotheses 0, 2 and 3, not         ``_04658_``,      16,384 random states of 32 registers
                                            ``_04728_``,
                                            ``_04637_``
hypothesis 1, top bit's carry in and        ``_04947_``,      16,384 random states of 30 and 31
``stored | carry in``                       ``_04948_``       registers
==========================================  ================  =======================================

A net is a candidate only if its support lies within the function's registers. A first
version searched the START as one function (29 registers) over states biased towards it,
and took ``_31843_``, which also rises when a running dwell's slot counter steps at
position 5,119, a state that the bias never reached. The sign-off's equivalence check
then failed on ``u_regs.sat`` (below). The START is now built from its two parts, both
proved by enumeration.

The used spares
---------------

=============================  ======  ==========================================  ========
Spare                          Island  Function (output net)                       Wire, um
=============================  ======  ==========================================  ========
``spare_i16_nand2_1_0``        i16     ``~(stored & c)``, hypothesis 1's top bit   6.3
``spare_i16_inv_1_0``          i16     ``~(stored | c)``                           7.7
``spare_i16_mux2_1_0``         i16     ``~carry1``                                 13.0
``spare_i16_nand2_1_1``        i16     ``carry0 | carry1``                         16.0
``spare_i16_a21oi_1_0``        i16     ``~p & (carry2 | carry3)``                  11.7
``spare_i16_nor2_1_0``         i16     no carry                                    8.2
``spare_i02_inv_1_0``          i02     ``~sample_first``                           3.6
``spare_i02_nand2_1_0``        i02     ``~(write_go & ~sample_first)``             437.8
``spare_i16_nor2_1_1``         i16     clamp term                                  13.9
``spare_i16_sdfrbpq_1_0``      i16     ``u_bins.clamp``                            432.9
``spare_i16_buf_1_0``          i16     clamp to scan chain 3                       501.4
``spare_i02_buf_2_0``          i02     clamp, first repeater                       434.8
``spare_i01_buf_2_0``          i01     clamp, second repeater                      421.2
``spare_i08_nand2_1_0``        i08     ``~(pending & select)``                     2.7
``spare_i08_inv_1_0``          i08     taken STATUS read                           15.1
``spare_i08_mux2_1_0``         i08     bit 7 read data into ``ack_rdata[7]``       148.0
``spare_i08_inv_1_1``          i08     START command                               3.0
``spare_i08_nand2_1_1``        i08     START not accepted                          12.1
``spare_i08_a21oi_1_0``        i08     ``~(clamp | sat & ~accept)``                7.7
``spare_i08_nor2_1_0``         i08     ``sat`` next state                          25.5
``spare_i08_sdfrbpq_1_0``      i08     ``u_regs.sat``                              127.9
=============================  ======  ==========================================  ========

The islands are i16 by the carries (28 um from their mean place), i08 by ``ack_rdata[7]``
(116 um), i02 for the write term (1,365 um of wire from ``write_go``, ``sample_first`` and
i16, the least of the other islands), and i02 and i01 for the clamp's two repeaters, whose
segments are routed in 433, 435 and 421 um. The flops' clocks are ``clknet_leaf_301_core_clk``
and ``clknet_leaf_122_core_clk``, both ungated. The clamp flop joins chain 3 before
``u_bins.capture[2][20]`` (1,020 um of scan links) and the sticky flop chain 0 before
``u_regs.ack_rdata[19]`` (191 um). The other assignment would have needed 2,228 um.
``spare_i08_tielo_0`` and ``spare_i16_tielo_1`` are left with no load.

Taps that gained a pin, with their routed length before and after:

==============================  ===================================  ========  ========
Net                             Function                             Before    After
==============================  ===================================  ========  ========
``_00796_``                     START accepted in this state         25.2      424.3
``_00801_``                     START command, not                   18.6      417.0
``_30459_``                     STATUS select                        228.5     614.3
``_30765_``                     old D of ``ack_rdata[7]``            6.3       150.1
``u_bins.rmw_pipe[4]``          ``write_go``                         505.2     778.1
``net17202``                    ``sample_first``                     278.3     565.3
``net14970``                    ``core_rst_q``                       442.2     643.0
``net17409``                    pending                              104.0     248.4
``u_bins.capture[2][19]``       chain 3 link into the clamp flop     247.1     552.7
``u_regs.req_wdata_q[13]``      chain 0 link into the sticky flop    51.8      138.1
``net16731``, ``net12739``      scan enable                          267.6,    356.4,
                                                                     80.5      136.1
carries, 5 nets                 hypotheses 0 to 3                    3 to 7    35 to 75
==============================  ===================================  ========  ========

Routing
-------

The stage routes 49 nets: 21 new, 19 existing nets that gain a pin and nine tie nets that
only lose pins. Their wires (28 nets had wires) are destroyed after the edits, and the
router's detailed pass ended with 0 violations. The frozen and goals checks of the release
run at e831791 read:

=======================================  ==========
Item                                     Reading
=======================================  ==========
cells added, removed, resized, moved     0, 0, 0, 0
nets rerouted                            49 (goal at most 70)
ports, pins, pin order, outline          0 changes
placement, base layers, clock tree       0 changes
TopMetal1, TopVia1                       0 changes
=======================================  ==========

So the router moved no neighbour's wire. The mask list (``make sat-masks``) read eight
layers that differ, all within Metal1 to Metal5 and Via1 to Via4: Metal2 (1,140 shapes of
the XOR), Via1 (72), Via2 (429), Metal3 (647), Via3 (82), Metal4 (350), Via4 (67) and
Metal5 (118). Metal1 is unchanged, because no wire of the change runs on it.

.. image:: psch-deep-eco-spares.png

The picture (``make picture-sat``) shows the derivative with the change's nets highlighted:
the clamp from i16 by the carries, in the west-centre channel, up through i02 and i01 to
the register block at i08, the write term's wire from i02, and the scan link from i16 east
to the capture registers of bin bank 2 in chain 3.

Timing
------

The stage times the layout on extracted wires (the kit's nominal rules) before and after
the change:

=============================  ==========  ==========
Change stage reading           Before      After
=============================  ==========  ==========
Setup, slow                    +0.852 ns   +0.851 ns
Hold, fast                     +0.063 ns   +0.062 ns
=============================  ==========  ==========

Worst paths through the nets that gained a load, setup at slow and hold at fast:

============================  ==============  ==============  ==============  ==============
Net                           Setup before    Setup after     Hold before     Hold after
============================  ==============  ==============  ==============  ==============
``_04658_`` (carry 0)         +1.450          +1.266          +0.608          +0.413
``_04947_`` (hypothesis 1)    +1.571          +1.456          +0.675          +0.479
``_04728_`` (carry 2)         +1.437          +1.273          +0.634          +0.471
``_04637_`` (carry 3)         +1.501          +1.410          +0.578          +0.422
``_00801_`` (START)           +3.334          +2.704          +0.415          +0.531
``_00796_`` (START)           +5.255          +4.453          +0.487          +0.491
``_30459_`` (select)          +3.892          +3.472          +0.960          +0.835
``_30765_`` (old read data)   +3.084          +2.618          +0.273          +0.427
``u_bins.rmw_pipe[4]``        +2.390          +2.262          +0.269          +0.298
============================  ==============  ==============  ==============  ==============

The new endpoints, in the same reading:

=====================================  ===========  ==========
Endpoint                               Setup, slow  Hold, fast
=====================================  ===========  ==========
clamp flop D, from ``rd_word``         +2.634       +0.413
sticky flop D                          +3.509       +0.296
``ack_rdata[7]`` D                     +2.618       +0.325
``capture[2][20]`` SCD (scan link)     +6.689       +0.248
``ack_rdata[19]`` SCD (scan link)      +7.114       +0.197
=====================================  ===========  ==========

No hold repair was needed. The sign-off's reading of the whole layout, +0.827 ns of setup
and +0.076 ns of hold, equals release 1.3's, because its worst paths are not touched.

What failed on the way
----------------------

- The first edit stopped with ``ODB-0370`` on ``spare_i16_nand2_1_0``, because the spare
  gates are ``dont_touch``. The script lifts it on the spares it takes and sets it again
  after the edit.
- The first GDS merge stopped: the layout settings named the 1024x64's views only for the
  revision ``deep``, so ``deep-eco`` also read the 512x64's Liberty and the stage's first
  timing missed the 1024x64's arcs. The settings now name them for both.
- The first chain assignment took the cheapest link for the clamp flop first and left
  chain 3 for the sticky flop, 2,228 um of scan links. The script now compares both
  assignments.
- The first equivalence check, in a partial sign-off run before 47c3165, found ``u_regs.sat`` with no
  partner, so ``ack_rdata[7]`` differed too: a register whose next state holds its own
  value is paired by name only. The flops' Q nets now carry the reference's register
  names. The next check then found the START tap above wrong. With the START built from
  its two proved parts, ``equiv`` passed 6 of 6 items.
- ``eco/cones.py`` dropped cells written on one line (the tie cells) when it read a
  netlist, which gave the wrong function to a mux input tied low in a check by
  simulation. The loader now reads them. The release 1.1 figures of that tool leave out
  tie cells in either case.
- The bench's new run made 13 runs, and the sign-off allows 12, so the design check
  failed. The SAT tests now follow ``regmap`` in its run (``+then=sat``).

What was not checked
--------------------

The carries are matched by random states, and the equivalence check proves the whole
change against the reference. The bench brackets W + 2 with two reads, and judges a
START or ABORT only within its write's window, so the set-wins rule at W = S - 1 and the
ABORT's last write (29 edges, measured by probes on the RTL) are not tested to the edge.
The bench finds the read latency from the rise of WARM, so an error of timing shared by
both bits would not show, and its drop case drops a sample while idle, so no dwell with
SAT set is cancelled by a drop. A multi-slot dwell on random samples leaves the model
unsure of SAT until the next core reset or accepted START, and STATUS reads in that span
are not judged on bit 7. The mutant draw put no mutant on a line that the RTL patch adds
or changes. The long scan
links are not repeated, which shift at 20 ns allows (+6.689 ns). The 354 unused spares
stay tied and are not tested.
