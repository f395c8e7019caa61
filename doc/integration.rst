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
46.4 um apart, at a pitch of 100.8 um. Feed them from TopMetal2 straps that cross
them. The block draws nothing on TopMetal2, so the chip's TopMetal2 may run
anywhere over it, keeping the kit's TM2.bR spacing between its own lines.

Signals use Metal1 to Metal5 only.
