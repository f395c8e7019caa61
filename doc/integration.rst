Pinyon-PSCH integration notes
=============================

These notes give what the chip's integration must provide and check around the
block. The ports and their behaviour are in *Pinyon-PSCH interface*, and the
design is in *Pinyon-PSCH design plan*.

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two, with its rising edges on every
other rising edge of ``core_clk``. The two clock pins may be at most 0.15 ns apart
at the block's pins, in either direction, at every corner. The block's own timing
adds this skew to the uncertainty of every path between the clocks (setup 0.40 ns,
hold 0.20 ns), and its timing views describe only port timing, so the chip's
timing run must check the skew between the two pins itself. Nothing inside the
block synchronizes between the clocks.

Both clock trees inside the block have about the same insertion delay, so that the
crossings see no skew of the block's own. On the routed base at the slow corner
the ``core_clk`` registers are clocked 3.14 to 3.45 ns after the pin and the
``ctrl_clk`` registers 3.32 ns after it (run record *Frozen outline*). The chip's
tree must deliver the two pins within the 0.15 ns above, not the registers.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The chip's tree should therefore drive the block's clock pins
earlier than its own registers by the block's insertion delay, which the timing
views give. Without that, the inputs' hold needs in the views (about 2.2 to 3.3 ns
at the slow corner and 0.9 to 1.5 ns at the fast corner after the clock pin, on
the base's views) must be met by delay in the chip's logic.

Resets
------

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and ``ctrl_rst_n``
for at least 2 ``ctrl_clk`` cycles. Both are synchronous to their clock and timed
with an input delay of half the clock period.

Pins and revisions
------------------

Samples and the through bus enter on the west edge, the through bus leaves on the
east edge, and the AXI4-Lite slave, reports, interrupt, clocks, resets and scan
ports are on the north edge. The south edge has no signal pin. Signal pins are on
Metal2 (north) and Metal3 (west and east).

The base die is (0, 0) to (W, H) and the strip revision's die is (0, S) to (W, H)
in the same frame, so every pin keeps its coordinates and layer. The outline is
frozen at W = 3190.56 um and H = 2007.18 um, with S = 249.48 um (66 rows), as the
specification's *Outline* section derives.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 4 um wide, VDD and VSS
46.4 um apart, at a pitch of 100.8 um. Feed them from horizontal TopMetal2 straps,
a VDD and a VSS strap at least every 200 um, with a TopVia2 array at every
crossing with a pin of the same net. The block draws nothing on TopMetal2, so the
chip's TopMetal2 may run anywhere over it, keeping the kit's TM2.bR spacing
between its own lines.

The sign-off's IR-drop analysis feeds the block only at such crossings: rows
200 um apart, the first 100 um below the north edge, and only those inside the
strip revision's die, so that the base's southmost 300 um have no feed of their
own. The points are generated from both routed DEFs by
``scripts/power_sources.py``. The block's own drop at 51 mW is then 0.054% on VDD
and 0.071% on VSS (run record *Feed points and hand-off views*), so nearly all of
the 3% budget is left to the chip's grid, and a wider strap pitch costs the block
little.

Signals use Metal1 to Metal5 only.

Hand-off views
--------------

``make handoff`` (and ``make signoff``, as its last step) writes the views of the
routed revision that ``FLOW_VARIANT`` selects into ``build/handoff/base`` or
``build/handoff/strip``:

=========================  ======================================================
File                       Content
=========================  ======================================================
``psch.gds``               Layout, with the SRAMs' layout merged in
``psch.lef``               Abstract, with every used layer up to TopMetal1 blocked
                           over the die, the supply pins on TopMetal1, and antenna
                           gate, diffusion and partial metal areas on every pin.
                           Its shapes keep the die's coordinates, so the strip
                           revision's has ``ORIGIN 0 -249.48``
``psch.v``, ``psch_pg.v``  Netlist without fill cells, without and with supply pins
``psch_CORNER.spef``       Parasitics for slow, typ and fast
``psch_MODE.sdc``          Constraints of the ``func`` and ``shift`` modes as read on
                           the routed block, port delays referred to a register
                           clock pin near the mean arrival
``psch_MODE_CORNER.lib``   Timing model for each mode and corner
``pins_against_base.txt``  Strip revision only: its pins compared with the base's
=========================  ======================================================

The SPEF files come from one extraction with the kit's rules. The slow and fast
files scale every capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line,
which are the corners that the sign-off times. The timing models are written from
the block's constraints without the port driving cell, so that no arc carries a
driver's delay, with the clock source latency at zero and each corner in a session
of its own. Their clock-to-output arcs and input checks include the block's clock
insertion delay. The set is checked by ``scripts/handoff.py``, which fails when a
file is missing or empty, when the LEF pins differ from the netlist's ports, when a
view lacks a port, when the abstract's size and origin differ from the die's, or
when a faster corner's view does not show shorter
clock-to-output and setup times than a slower one's.

The strip revision's views are written from its own routed layout, placed and
routed from the same synthesized netlist as the base. The sign-off's equivalence
check proves each revision's routed netlist equal to that synthesized netlist with
``scan_en`` at 0, so the two revisions have the same function. Their repair
buffers and scan chain orders differ, and each revision's chains are flushed on its
own routed netlist.
