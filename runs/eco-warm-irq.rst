WARM interrupt ECO
==================

Release 1.1 adds bit 4 WARM to IRQ_STATUS and IRQ_ENABLE (*Pinyon-PSCH interface*) as
an ECO on the routed layouts of release 1.0. The RTL and bench changes are the patches
``eco/warm_irq_rtl.patch`` and ``eco/warm_irq_bench.patch``, which ``make eco-source``
applies to a copy in ``build/eco/src``. ``eco/warm_irq.tcl`` edits each revision's routed
``6_final.odb`` of release 1.0 by hand, and ``make eco-layout FLOW_VARIANT=base-eco`` or
``strip-eco`` runs it as a stage of the flow, followed by the final report and the GDS.
The figures below come from the ECO stage of the release runs at 91ac1da, whose log
equals that of the record runs at 6c93f4d, and from the sign-off runs named in each
section.

The patch and its synthesized difference
----------------------------------------

The RTL patch gives the sample input a ``warm_rise`` output, true in the cycle whose edge
sets ``warm`` (the 512th push since the reset or the last drop, not in reset), and widens
IRQ_ENABLE, IRQ_STATUS, the set, the clear and the two reads to five bits. The reference model
(``model/psch_model.py``) covers the data path and the warm-up count but not the
registers, so it needs no change. Four registers
get a new or changed next state: ``irq_enable[4]``, ``irq_status[4]``, ``irq_level`` and
``ack_rdata[4]``.

Synthesis of the patched RTL with the release's script gave 41,222 cells against
41,473 for release 1.0. Flat synthesis restructures the whole netlist for a small change,
so the count of the whole netlist says nothing about the patch. ``eco/cones.py`` compares
the fan-in cones of the four registers instead:

================================================  ===========  ===========  ==========
Cells                                             Release 1.0  Release 1.1  Difference
================================================  ===========  ===========  ==========
The four cones together                           173          237          +64
The registers and the logic that only they use    31           40           +9
================================================  ===========  ===========  ==========

The second line leaves out the logic that another register, a clock gate, a macro or an
output also uses (address decode, the write strobe, the warm-up count), which the patch
reuses and does not add. The ECO's goal on ``cells_added`` is twice that difference, 18.
A first bound, twice the cones' +64, counted that shared logic too (design review, E3).

The edit
--------

The script finds every net that it reuses by walking from the registers of release 1.0
and checks each cell that it passes, so that pins that repair swapped are told apart by
their drivers. Both revisions have the same synthesized nets, and the repair buffers on
the reset nets differ (base ``net19090`` and ``net19091``, strip ``net17093`` and
``net17091``).

===========================  ==================  ===========================================
Cell                         Master              Function
===========================  ==================  ===========================================
``irq_enable[4]`` flop       sg13g2_sdfrbpq_1    enable bit 4
``irq_status[4]`` flop       sg13g2_sdfrbpq_1    status bit 4
``eco_warm_rise``            sg13g2_nand2b_1     not (warm's next state and not warm)
``eco_warm_wdata_invert``    sg13g2_inv_1        not ``req_wdata_q[4]``
``eco_warm_keep``            sg13g2_o21ai_1      not (status and no clear of bit 4)
``eco_warm_status``          sg13g2_a21oi_1      status next state, with the reset
``eco_warm_enable_mux``      sg13g2_a22oi_1      load ``wdata[4]`` on an IRQ_ENABLE write
``eco_warm_enable``          sg13g2_nor2_1       enable next state, with the reset
``eco_warm_product``         sg13g2_nand2_1      not (status and enable of bit 4)
``eco_warm_level_terms``     sg13g2_and2_1       fifth product into ``irq_level``
``eco_warm_read_select``     sg13g2_a22oi_1      bit 4 of the IRQ_ENABLE or IRQ_STATUS read
``eco_warm_read_only``       sg13g2_nor2_1       only on a read
``eco_warm_read_data``       sg13g2_a21o_1       into ``ack_rdata[4]`` while a request is
                                                 pending
===========================  ==================  ===========================================

Three pins of release 1.0 cells move to new nets: ``irq_level``'s a21oi takes the new
product term, ``ack_rdata[4]``'s D pin takes the new read data, and ``irq_enable[0]``'s
scan input takes ``irq_status[4]``. Each new cell takes fillers whose widths add up to
exactly its own, in the row nearest to the mean place of the cells it connects, so no
start cell moves and no filler is added (32 fillers give way in each revision). The
flops take the nearest leaf of the ungated ``core_clk`` tree with fewer than 8 sinks, the
nearest scan-enable net and tie cell with room, and join scan chain 0 after
``irq_enable[3]``, which grows from 995 to 997 flops. Every new load of an existing net is
checked against the fanout limit of 8; a copy of the script with a limit of 5 stopped with
``eco: net19090 already drives 5 loads``, as it should.

===========================================  ======================  ======================
ECO stage                                    Base                    Strip revision
===========================================  ======================  ======================
Cells added, fillers removed                 13, 32                  13, 32
Farthest cell from its aim                   38.5 um                 37.9 um
Clock leaves of the two flops                ``clknet_leaf_142``,    ``clknet_leaf_197``,
                                             ``clknet_leaf_83``      ``clknet_leaf_208``
Nets of the edit (new, existing)             34 (13, 21)             33 (13, 20)
Router violations, first and last pass       9, 0                    8, 0
Nets with new wires (DEF compared)           41                      40
Stage time                                   under 30 s              under 30 s
===========================================  ======================  ======================

The DEF comparison lists the nets whose wires differ from release 1.0's, which is the
frozen check's ``nets_rerouted``. Seven of them in each revision have the pins they had:
the router pushed them aside to reach the new pins (base ``_01008_``, ``_35311_``,
``clknet_leaf_88_core_clk``, ``net19526``, ``u_regs.ack_rdata[4]``,
``u_regs.irq_status[0]`` and ``u_regs.req_wdata_q[2]``), within the goal's allowance of
one for each new cell.

.. image:: eco-warm-irq-base-placed.png

The picture (``make picture-eco``) shows the base's rows around the edit, with the new
cells highlighted: the status flop and its gates in the south, the enable flop by
``irq_enable[3]``, the rise gate by the warm flop in the west, and the three read gates
by ``ack_rdata[4]`` in the north.

Timing
------

The ECO stage times the layout on extracted wires (the kit's nominal rules) before and
after the edit. Both readings are equal to the picosecond in both revisions:

=============================  ====================  ====================
ECO stage reading              Base                  Strip revision
=============================  ====================  ====================
Setup, slow, before and after  +1.126 ns             +1.179 ns
Hold, fast, before and after   +0.085 ns             +0.088 ns
=============================  ====================  ====================

Worst paths through the new cells, in the same reading:

======================================  ===========================================  ========  ========
Check                                   Path                                         Base      Strip
======================================  ===========================================  ========  ========
Setup, slow                             ``scan_en`` to ``irq_status[4]``             +1.694    +1.916
Setup, slow, from a register            ``req_addr_q`` to ``ack_rdata[4]``           +3.087    +2.923
Hold, fast                              ``irq_enable[3]`` to ``irq_enable[4]``       +0.191    +0.214
                                        (scan input)
Hold, slow                              the same                                     +0.538    +0.606
======================================  ===========================================  ========  ========

The sign-off's own timing of the ECO layouts is in the release record of 1.1.

What was not checked
--------------------

The sign-off's mutant draw of the patched design (27 of 30 and 15 of 20 caught) put no
mutant into the new logic. Nine faults planted by hand in a separate version of the
feature (the clear winning over the set, the set a cycle late, a set on a dropped 512th
sample, a core reset that keeps either bit, an enable write that loses the set, an
``irq`` that ignores bit 4, a set on a fall of STATUS.WARM) were each caught by the
patched bench. The bench reaches the meeting cycles from outside by sweeps, and assumes
that a CTRL write and an IRQ_STATUS or IRQ_ENABLE write take the same number of cycles
to reach the core. A ctrl reset that meets a clear of WARM is not tested, and ``irq``
during a core reset that meets the set is not checked.
