Pinyon-PSCH integration notes
=============================

These notes give what the chip's integration must provide and check around the
block, for both revisions. The ports and their behaviour are in *Pinyon-PSCH
interface*, and the design is in *Pinyon-PSCH design plan*. Figures name the run
record in runs/ that measured them.

Placing the block
-----------------

Both revisions share one frame. The base die is (0, 0) to (W, H) and the strip
revision's die is (0, S) to (W, H), with W = 3190.56 um, H = 2007.18 um and
S = 249.48 um (66 rows of 3.78 um), as the plan's section *Outline* derives. The
strip revision is the base with its south edge moved north by S: its north, west
and east edges, and every pin on them, lie where the base's do. Place either
revision at the same chip coordinates of its frame origin, and the strip
revision's south edge then lies S above the base's.

Each abstract (``psch.lef``) keeps the die's coordinates: the base's has
``ORIGIN 0 0`` and ``SIZE 3190.56 BY 2007.18``, the strip revision's
``ORIGIN 0 -249.48`` and ``SIZE 3190.56 BY 1757.7``, so that a placement of the
abstract at the frame origin puts its shapes where the GDS has them.

Pins
----

=====  ========  =====  ============================================================
Edge   Layer     Pins   Ports
=====  ========  =====  ============================================================
North  Metal2    168    AXI4-Lite slave, ``irq``, peak reports, clocks, resets, scan
West   Metal3    129    samples (``smp_*``) and the through bus in (``thru_in``)
East   Metal3    112    the through bus out (``thru_out``)
South  none      0
=====  ========  =====  ============================================================

The supply pins are on TopMetal1 over the die (section *Power*). The lowest west
or east pin lies 1292.66 um above the strip line. The north, west and east pins of
the two revisions coincide in position, shape and layer: the strip revision's
sign-off freezes its ports, pins and pin order against the base's routed layout,
and ``make handoff`` writes the comparison of all 409 signal pins into
``pins_against_base.txt``.

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two, with its rising edges on every
other rising edge of ``core_clk``. The two clock pins may be at most 0.15 ns apart
at the block's pins, in either direction (``ctrl_clk`` early or late), at every
corner. The block's own timing adds this skew to the uncertainty of every path
between the clocks (setup 0.40 ns, hold 0.20 ns), but its timing views describe
only port timing, so the chip's timing run must check the skew between the two
pins itself, in both directions. Nothing inside the block synchronizes between the
clocks.

Both trees inside the block have about the same insertion delay, so that the
crossings see no skew of the block's own. ``ctrl_clk`` arrives within 0.2 ns of
``core_clk`` at the launch and capture flops of every timing path between them, in
both directions and at both corners, which ``make clock-insertion`` checks on the
extracted layout (0.192 ns at worst in release 1.7, ``lp`` at slow). The exception is
the enable latch of the power revision's read-data clock gate (``u_axil.u_rdata_gate``
in ``lp``, ``lp-strip`` and ``compact``). It is clocked ahead of the 32 flops below the
gate, by 0.319 to 0.476 ns against its launch register ``core_rst_q`` at slow and by
up to 0.214 ns at fast, which costs its enable path setup time only, and the sign-off
times that path. The chip's tree must deliver the two pins within the 0.15 ns above,
not the registers.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The chip's tree should therefore drive the block's clock pins
earlier than its own registers by the block's insertion delay, which the timing
views contain. Without that, the inputs' hold needs in the views must be met by
delay in the chip's logic: the hold entries of the input pins' tables in the base's
views of release 1.0 lie between 1.7 and 3.3 ns after the clock pin at the slow
corner and between 0.6 and 1.5 ns at the fast corner, in the functional mode.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and synchronous to their clock:
each is sampled at every rising edge and timed with an input delay of half the
clock period. ``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and
``ctrl_rst_n`` for at least 2 ``ctrl_clk`` cycles. Each clears only its own
domain. At the ports:

- A ctrl reset drives ``s_axil_*ready``, ``bvalid``, ``rvalid`` and ``irq`` low;
  the core domain and a running dwell go on.
- A core reset empties the sample path, drives ``pk_valid`` low and takes no
  samples. It drives the AXI4-Lite ready outputs low from the first ``ctrl_clk``
  edge at which ``core_rst_n`` is low. A transfer can still be taken at that edge,
  one ``core_clk`` cycle into the reset when the reset starts between two
  ``ctrl_clk`` edges, and it is answered SLVERR. So are every access not answered by
  the first edge at which ``core_rst_n`` is low, and every read and the oldest write
  not yet started that are presented while the core is in reset. They are taken
  after the reset and do not reach the core. A write presented behind such a write
  is served when the earlier one is answered after the reset.
- The through bus keeps passing data during either reset.

*Pinyon-PSCH interface*, section *Resets*, gives the whole behaviour.

Through bus
-----------

``thru_out`` is ``thru_in`` delayed by exactly two ``core_clk`` cycles: two stages
of 112 registers, with no reset and no other logic in the path. It enters on the
west edge and leaves on the east edge, and its stages sit near 0.3 W and 0.7 W, so
that the chip's wires at both ends have the same budget (3.8 ns of the 8.51 ns
period at each port).

Power
-----

The block's supply pins are vertical TopMetal1 straps, 4 um wide, VDD and VSS
46.4 um apart, at a pitch of 100.8 um. Feed them from horizontal TopMetal2 straps,
a VDD and a VSS strap at least every 200 um, with a TopVia2 array at every
crossing with a pin of the same net. Keep the kit's TM2.bR spacing between the
chip's own TopMetal2 lines.

The sign-off's IR-drop analysis feeds the block only at such crossings: rows
200 um apart, the first 100 um below the north edge, and only those inside the
strip revision's die, so that the base's southmost 300 um have no feed of their
own. ``scripts/power_sources.py`` generates the points from both routed DEFs. The
block's own static drop at about 51 mW is then 0.051% on VDD and 0.053% on VSS in
the base, and 0.055% and 0.061% in the strip revision (*Pinyon-PSCH release 1.0*,
section *Figures*). The block thus uses at most 0.061 of the budget's 3 percentage
points, about 2% of it, and leaves the rest to the chip's grid; a wider strap pitch
costs the block little.

Routing layers
--------------

The block routes its signals on Metal2 to Metal5 (Metal1 only inside cells) and
draws its supply pins on TopMetal1, and draws nothing on TopMetal2. The abstract
blocks every layer up to TopMetal1 over the whole die. TopMetal2 is the chip's over
the whole block, for the supply straps above and for the chip's own signals.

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
                           gate, diffusion and partial metal areas on every pin
``psch.v``, ``psch_pg.v``  Netlist without fill cells, without and with supply pins
``psch_CORNER.spef``       Parasitics for slow, typ and fast
``psch_MODE.sdc``          Constraints of the ``func`` and ``shift`` modes as read on
                           the routed block, port delays referred to a register
                           clock pin near the mean arrival
``psch_MODE_CORNER.lib``   Timing model for each mode and corner
``scan_chains.txt``        The order of the flip-flops in each of the eight chains
``pins_against_base.txt``  Every revision but the base: its pins compared with the
                           base's
``pin_positions.txt``      The derivative only: every signal pin's position in
                           release 1.0's base and in the derivative
=========================  ======================================================

The modes are ``func`` (both clocks at their periods, ``scan_en`` at 0) and
``shift`` (both clocks at 20 ns, ``scan_en`` free); the corners are slow
(1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). The SPEF files come
from one extraction with the kit's rules; the slow and fast files scale every
capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, which are the corners
that the sign-off times. Each timing model is written with one corner loaded, in a
session of its own, from the block's constraints with the clock source latency at
zero. The models contain the port arcs: clock-to-output and input setup and hold,
each with the block's clock insertion delay in it. They leave out the port driving
cell of the block's constraints (so that no arc carries a driver's delay: the chip's
own driver counts instead), the skew between the two clock pins, and every path that
stays inside the block. ``scripts/handoff.py`` checks the set and fails on a missing
or empty file, LEF pins that differ from the netlist's ports, a view without a port,
an abstract whose size or origin differs from the die's, and a faster corner's view
that is not faster than a slower one's.

The two revisions are placed and routed from the same synthesized netlist, and the
sign-off's equivalence check proves each routed netlist equal to it with
``scan_en`` at 0, so both have the same function. Their repair buffers and scan
chain orders differ, so the chip's scan patterns need each revision's own
``scan_chains.txt``; each revision's chains are flushed on its own routed netlist.

Release 1.1
-----------

Release 1.1 adds the WARM interrupt (bit 4 of IRQ_STATUS and IRQ_ENABLE) as an
ECO on the routed layouts of release 1.0. ``make signoff FLOW_VARIANT=base-eco``
and ``FLOW_VARIANT=strip-eco`` rebuild each revision's release 1.0 layout, apply
the ECO and write the hand-off set into ``build/handoff/base-eco`` and
``build/handoff/strip-eco``, with the same files as above.

What changes for the chip:

- The register bit. IRQ_STATUS.WARM is set when the warm-up of 512 samples
  completes after a core reset or a drop, so software that enables every bit of
  IRQ_ENABLE now also gets an interrupt once the block can take START
  (*Pinyon-PSCH interface*, section *Register map*).
- The timing views. They are written anew from the ECO layouts. The ports and their
  arcs are those of release 1.0, and no value differs from release 1.0's by more
  than 0.020 ns. That largest change is in the base's input constraints of
  ``thru_in[11]`` to ``thru_in[13]`` at the slow corner, whose first-stage registers
  share the clock leaf that took ``irq_enable[4]``; in the strip revision no value
  moves by more than 0.005 ns (run record *WARM interrupt ECO*).
- The scan chain order. Two flops join chain 0 after ``u_regs.irq_enable[3]``, so
  chain 0 has 997 flops, chains 1 to 6 keep 995 and chain 7 keeps 104. The chip's
  scan patterns must use the release 1.1 ``scan_chains.txt`` of each revision.

What does not change: the pins (``pins_against_base.txt`` compares both ECO
revisions' pins with the base of release 1.0), the outline and the abstract, and
the power grid, whose pins and straps the ECO leaves as they are.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 at 135 MHz, in the revisions ``fast``
(base outline) and ``fast-strip``. Its function is release 1.1's, the WARM interrupt
included. ``make signoff FLOW_VARIANT=fast`` and ``FLOW_VARIANT=fast-strip`` lay out
each revision from the grade's synthesized netlist and write the hand-off set into
``build/handoff/fast`` and ``build/handoff/fast-strip``, with the same files as above.

What changes for the chip:

- The clocks. ``core_clk`` runs at 7.40 ns (135 MHz) and ``ctrl_clk`` at 14.80 ns,
  still ``core_clk`` divided by two with the edges of section *Clocks*; scan shift
  stays at 20 ns. The skew allowed between the two clock pins stays 0.15 ns, and the
  crossings keep 0.40 ns of setup and 0.20 ns of hold uncertainty.
- The timing views. They are written from the grade's layouts with the clocks at
  7.40 and 14.80 ns, and serve only a chip that runs the block at 135 MHz; a chip at
  117.5 MHz uses release 1.1's views. The port budgets stay in ns (samples 3.4 ns,
  through bus 3.8 ns in and out, peak reports 4.3 ns, AXI4-Lite 7.7 ns on
  ``ctrl_clk``), so the chip's side of each port keeps the time it had.
  The inputs' hold needs move with the new tree: the hold entries of the input pins'
  tables in the functional views lie between 1.70 and 3.65 ns after the clock pin at
  the slow corner and between 0.70 and 1.60 ns at the fast corner in the base (1.92 to
  3.55 ns and 0.71 to 1.61 ns in the strip revision), against 1.71 to 3.28 ns and
  0.60 to 1.50 ns in release 1.0's base.
- The clock insertion. The grade's trees are deeper, because the SRAM
  clocks lead by more and the flow repairs at the faster clock. On the extracted
  layouts at the slow corner, ``core_clk`` reaches its registers 3.296 to 3.597 ns after
  the pin in the base (3.260 to 3.616 ns in the strip revision) and ``ctrl_clk`` 3.349
  to 3.355 ns (3.345 to 3.361 ns), against 2.984 to 3.336 ns and 3.093 to 3.103 ns in
  release 1.0's base (3.025 to 3.305 ns and 3.076 to 3.080 ns in its strip revision).
  A chip tree that drives the clock pins early by the block's insertion delay must
  allow about 0.26 ns more.
- The scan chain order. Both revisions are placed anew, so their chains differ from
  release 1.1's: chains 0 to 2, 4 and 5 have 995 flops, chains 3 and 6 have 996, and
  chain 7 (``ctrl_clk``) has 104, 7,071 in all. The chip's scan patterns must use
  each revision's release 1.2 ``scan_chains.txt``.
- The power. At the grade's clocks the sign-off reads 59.9 mW in the base and 60.0 mW
  in the strip revision on the bench's workload run at the typical corner, against
  50.9 and 51.2 mW of release 1.1 at 117.5 MHz, and a static drop of 0.061% on VDD and
  0.058% on VSS in the base (0.061% and 0.080% in the strip revision), fed from the
  TopMetal2 crossings of section *Power*.

What does not change: the pins, the outline and the supply pins. Each revision keeps
its release 1.0 die, and its sign-off freezes ports, pins, pin order and outline
against the release 1.0 layout of the same revision; ``pins_against_base.txt``
compares both revisions' pins with release 1.0's base. The abstracts keep the die's
size and origin, every pin's shape and layer, the supply pins and the blockages: with
their antenna lines left out, each equals release 1.0's abstract of the same
revision. The antenna areas on the pins differ, because the wiring behind each pin is
new.

The figures above come from the grade's runs in *Pinyon-PSCH release 1.2*, section
*Figures*, and release 1.0's from that release's layouts rebuilt in the same build
folder.

Release 1.3
-----------

Release 1.3 is the derivative ``deep``: release 1.1's function at 117.5 MHz with the bin
store in five 1024x64 SRAMs, in a smaller die of its own, with spare cells.
``make signoff FLOW_VARIANT=deep`` writes its hand-off set into ``build/handoff/deep``, with
the files of section *Hand-off views* and ``pin_positions.txt``.

What changes for the chip:

- The die. It is 3039.36 x 1912.68 um (5,813,323 um2), against release 1.0's base of
  3190.56 x 2007.18 um, with the same margins of 10.08 and 11.34 um around the core. There
  is no strip revision.
- The pin positions. The pin script places each group from the new outline: the west
  and east pins from 20 um under the north edge down at 3.78 um (the through bus from
  y = 1881.18 um down to 1461.60 um, the samples under it down to 1393.56 um), the north
  groups around 0.25, 0.5 and 0.88 of the width at 3.84 um.
  ``pin_positions.txt`` lists every signal pin's position in release 1.0's base and in the
  derivative.
- The macros. Five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and the five
  ``RM_IHPSG13_1P_64x64_c2_bm_bist``. The chip's DRC and LVS must read the 1024x64's
  views from the kit, in place of the 512x64's.
- The power. The sign-off reads 49.2 mW on the bench's workload run at the typical
  corner, against 50.9 mW of release 1.1's base, and a static drop of 0.064% on VDD and
  0.044% on VSS, fed from the TopMetal2 crossings of section *Power* at the derivative's
  own strap positions (``signoff/psch-deep.power.toml``).
- The clock insertion. On the extracted layout at the slow corner, ``core_clk`` reaches
  its registers 2.890 to 3.201 ns after the pin and ``ctrl_clk`` 3.094 to 3.100 ns,
  against 2.984 to 3.336 ns and 3.093 to 3.103 ns in release 1.0's base. The hold entries
  of the input pins' tables in the functional views lie between 1.53 and 3.28 ns at slow
  and between 0.53 and 1.50 ns at fast (release 1.0's base: 1.71 to 3.28 ns and 0.60 to
  1.50 ns).
- The scan chain order. Chains 0 and 3 have 946 flops, chains 1, 2, 4, 5 and 6 have 947,
  and chain 7 (``ctrl_clk``) 104, 6,731 in all, so the chip's scan patterns must use the
  derivative's ``scan_chains.txt``.
- The spares. 25 islands named ``spare_iNN_*`` (each two ``inv_1``, two ``nand2_1``, two
  ``nor2_1``, an ``a21oi_1``, a ``mux2_1``, a ``buf_1``, a ``buf_2`` and an
  ``sdfrbpq_1``, with three ``tielo`` and a ``tiehi``), 4,400 um2, spread over the logic
  band, the column and bank channels and the side strips. Their inputs are tied and their
  outputs open, and each spare flop sits on a leaf of the ``core_clk`` tree in no chain.
  The netlist and the timing views hold them, and a metal-only change of the block can
  take them into use.

What does not change: the function, the registers and their reset values, the port
list, the port timing budgets at 117.5 MHz, and the edge, layer and order of every pin.
The sign-off freezes the ports and the pin order against release 1.0's routed base, and
``pins_against_base.txt`` compares names, edges, layers and order (409 of 409 kept).

The figures above come from the release run in *Pinyon-PSCH release 1.3*.

Release 1.4
-----------

Release 1.4 is the derivative's revision ``deep-eco``: release 1.3 with STATUS bit 7 SAT
(*Pinyon-PSCH interface*, *STATUS bits*), made in metal only with 21 of the derivative's
spare cells. ``make signoff FLOW_VARIANT=deep-eco`` writes its hand-off set into
``build/handoff/deep-eco``.

What changes for the chip:

- The masks. Every cell keeps its master, place and orientation, and the base layers
  (Activ to Cont, and fill) are those of release 1.3. These layers differ from release
  1.3's GDS and must be made again:

  ==========  ================================
  Layer       Shapes that differ (XOR)
  ==========  ================================
  Metal2      1,140
  Via1        72
  Via2        429
  Metal3      647
  Via3        82
  Metal4      350
  Via4        67
  Metal5      118
  ==========  ================================

  Metal1, TopVia1, TopMetal1 and every layer below Metal1 are unchanged.
  ``make sat-masks`` compares the two GDS files and prints each layer with its shape
  counts.
- STATUS bit 7 SAT reads the clamp flag. It reads 0 in every other release.
- The timing views. The Liberty views, SPEF and netlists are written anew from the
  changed layout, and the chip's timing must read them in place of release 1.3's. The
  new paths lie inside the block. In the functional views, 72 table values at slow and
  91 at fast differ from release 1.3's, by at most 9.4 ps (``scan_out[0]``), 3.9 ps
  (``scan_out[2]``) and 2.3 ps (``core_clk``), as extracted from the changed layout.
  The abstract LEF is release 1.3's.
- The scan chains. The two new flops join chains 0 and 3, so chains 0 to 6 have 947
  flops each and chain 7 (``ctrl_clk``) 104, 6,733 in all. The chip's scan patterns must
  be generated again from the revision's ``scan_chains.txt``.
- The spares. 21 spares in islands ``i01``, ``i02``, ``i08`` and ``i16`` are in use and
  are listed with every pin's net in ``eco/sat_spares.txt``. The other 254 gates and flops
  stay tied for later changes, and two tie cells of the used islands are left with no
  load.

What does not change: the die, the pins (every pin's layer, shape and position, 409 of
409 compared in ``pins_against_deep.txt``), the power grid (the DEF's special nets are
release 1.3's, line for line) and the IR-drop figure's feed points, the clock tree (``core_clk`` reaches its registers 2.888 to 3.199 ns after the pin
at slow, against 2.890 to 3.201 ns), the port timing budgets and the function of every
other register. The sign-off freezes the ports, pins, pin order, outline, placement, base
layers, clock tree and the TopMetal1 and TopVia1 layers against release 1.3's routed
layout.

The figures above come from the release run in *Pinyon-PSCH release 1.4*.

Release 1.5
-----------

Release 1.5 is the power revision of both outlines, ``lp`` (base) and ``lp-strip``:
release 1.1's function, the WARM interrupt included, with 128 clock gates in front of the
registers that load rarely (*Pinyon-PSCH design plan*, section *Power revision with clock
gating*). ``make signoff FLOW_VARIANT=lp`` and ``FLOW_VARIANT=lp-strip`` write the hand-off
sets into ``build/handoff/lp`` and ``build/handoff/lp-strip``, with the files of section
*Hand-off views* and ``pins_against_base.txt``.

What changes for the chip:

- The power. The sign-off's power check reads 26.42 mW for ``lp`` and 26.63 mW for
  ``lp-strip`` on the locked workload at 117.5 MHz and the typical corner, against
  50.89 mW and 51.22 mW for release 1.1. The chip's power grid and IR-drop budget can
  take the new figure.
- The outline. Both revisions keep release 1.0's frame, and only the south edge moves
  north by whole rows:

  ============  ===========  =============================  ==========================
  Revision      S (um)       Die (um)                       Abstract
  ============  ===========  =============================  ==========================
  ``lp``        60.48        (0, 60.48) to (3190.56,        ``ORIGIN 0 -60.48``,
                             2007.18)                       ``SIZE 3190.56 BY 1946.7``
  ``lp-strip``  306.18       (0, 306.18) to (3190.56,       ``ORIGIN 0 -306.18``,
                             2007.18)                       ``SIZE 3190.56 BY 1701``
  ============  ===========  =============================  ==========================

  Place the abstract at the frame origin, as for release 1.0, and every north, west and
  east pin lies where release 1.0's base has it. The chip can use the freed rows south
  of S. The strip's south edge lies 34 um under the lowest SRAMs.
- The supply pins. The TopMetal1 straps keep their x, width and layer and end at the new
  south edge. In ``lp-strip`` they also end 0.41 um short of the north edge. The
  IR-drop figure's feed points are the TopMetal2 strap rows that cross the straps inside
  each outline: ten rows for ``lp`` and eight for ``lp-strip``.
- The timing views, netlists and SPEF, written from each revision's own layout. The
  clock trees run through the gates, ``core_clk`` reaches its registers 2.48 to 2.80 ns
  after the pin at slow in ``lp`` (2.56 to 2.86 ns in ``lp-strip``), and ``ctrl_clk``
  2.67 to 2.73 ns.
- The scan chains: 5 x 995 and 2 x 996 ``core_clk`` flops and 104 ``ctrl_clk`` flops in
  both revisions, stitched by each layout, so test patterns must be generated again. In
  shift ``scan_en`` opens every gate.

What does not change: the function at every port and register, the port list and port
timing budgets, and every signal pin's position, layer and shape (409 of 409 compared with
release 1.0's base in ``pins_against_base.txt``). The sign-off freezes the ports, pins and
pin order against release 1.0's routed base.

The figures above come from the release runs in *Pinyon-PSCH release 1.5*.

Release 1.6
-----------

Release 1.6 is the compact outline ``compact`` for a second product's slot: release 1.5's
base netlist, with its function, ports, registers, clock gates and port budgets,
laid out anew at about 60% utilization (*Pinyon-PSCH design plan*, section *Compact
outline at 60% utilization*). ``make signoff FLOW_VARIANT=compact`` writes the hand-off
set into ``build/handoff/compact``, with the files of section *Hand-off views*,
``pins_against_base.txt`` and ``pin_positions.txt``.

What changes for the chip:

- The slot. The die is (0, 0) to (2721.12, 1606.50) um, 4,371,479 um2, 1.694 to 1, with
  the core 10.08 um and 11.34 um inside it. The abstract has ``ORIGIN 0 0`` and ``SIZE
  2721.12 BY 1606.5``. There is no strip revision.
- The pin positions. Every signal pin keeps its name, edge, layer and shape and its place
  in the order along its edge, at new offsets. The west pins lie from 1304.10 to
  1575.00 um above the die's south edge at 2.10 um (the through bus from 1575.00 down to
  1341.90 um, the samples under it), and each ``thru_out[i]`` lies at the height of its
  ``thru_in[i]`` on the east edge. The north groups lie around 0.25, 0.5 and 0.88 of the
  new width at 3.84 um (``s_axil_*`` and ``irq`` from 465.12 to 895.20 um, clocks, resets
  and scan from 1321.92 to 1398.72 um, reports from 2331.36 to 2458.08 um from the die's
  west edge). ``pin_positions.txt`` lists every pin's offset in release 1.0's base and in
  the compact outline, for the top level (also in ``runs/psch-compact-pin-offsets.txt``).
- The supply pins. 31 VDD and 30 VSS TopMetal1 straps, 4 um wide, at the grid's pitch of
  100.8 um from the new west edge, over the die's height. TopMetal2 stays the chip's.
- The feed points. The IR-drop figure is fed at the crossings of the straps with eight
  TopMetal2 strap rows, 200 um apart from 100 um under the north edge (y = 106.5 to
  1506.5 um), 460 points in all (``signoff/psch-compact.power.toml``).
- The timing views, netlists and SPEF, written from the compact layout. At slow,
  ``core_clk`` reaches its registers 2.33 to 2.81 ns after the pin and ``ctrl_clk`` 2.63
  to 2.66 ns (release 1.5's base: 2.48 to 2.80 ns and 2.67 to 2.73 ns).
- The scan chains: 5 x 995 and 2 x 996 ``core_clk`` flops and 104 ``ctrl_clk`` flops,
  stitched by this layout, so test patterns must be generated again.
- The power. The sign-off's power check reads 25.21 mW on the locked workload at
  117.5 MHz and the typical corner (release 1.5's base: 26.42 mW), and a static drop of
  0.041% on VDD and 0.047% on VSS from the feed points above.

What does not change: the function at every port and register, the port list, the port
timing budgets, and the name, edge, layer, shape and order of every signal pin. The
sign-off freezes the ports and the pin order against release 1.0's routed base.

The figures above come from the release run in *Pinyon-PSCH release 1.6*.

Release 1.7
-----------

Release 1.7 lays out every revision of releases 1.1 to 1.6 anew. In the RTL the ready
outputs close at the first ``ctrl_clk`` edge that samples ``core_rst_n`` low, and a dwell
starts only on a sample written into the FIFO after STATUS.WARM rose (*Pinyon-PSCH
interface*, sections *Resets* and *Register map*). Releases 1.1 and 1.4 are laid out from
their RTL like the others, no longer as an ECO on release 1.0 and a metal-only change on
release 1.3. ``make signoff FLOW_VARIANT=...`` writes each revision's hand-off set into
``build/handoff/REVISION``, with the files of the release it replaces.

What changes for the chip:

- The behaviour across a core reset and after a drop, as above. A transfer is no longer
  taken after a whole ``ctrl_clk`` cycle of core reset, and a dwell started at once after
  a drop no longer reaches back across the lost sample.
- Every layout, with its GDS, netlists, SPEF and timing views, and the antenna areas of the
  abstracts. Release 1.4 no longer shares its base layers with release 1.3. Use release
  1.7's hand-off set of each revision. The sections on releases 1.1 to 1.6 above describe
  their own layouts.
- The scan chains: 7,080 flops, nine more than before for the FIFO's warm flags (6,740 in
  ``deep`` and 6,742 in ``deep-eco``), in orders of their own, so test patterns must be
  generated again from each revision's ``scan_chains.txt``.
- The clock insertion and the power, in this table from the release runs:

==============  =========================  =========================  ==========
Revision        ``core_clk`` at slow (ns)  ``ctrl_clk`` at slow (ns)  Power (mW)
==============  =========================  =========================  ==========
``base-eco``    3.330 to 3.592             3.473 to 3.481             52.35
``strip-eco``   3.201 to 3.487             3.346 to 3.349             51.32
``fast``        3.378 to 3.763             3.474 to 3.485             60.78
``fast-strip``  3.103 to 3.488             3.274 to 3.283             59.25
``deep``        2.945 to 3.316             3.100 to 3.105             49.97
``deep-eco``    2.985 to 3.253             3.118 to 3.128             49.94
``lp``          2.210 to 2.538             2.471 to 2.492             25.76
``lp-strip``    2.705 to 2.984             2.816 to 2.838             26.29
``compact``     2.011 to 2.434             2.145 to 2.159             25.16
==============  =========================  =========================  ==========

What does not change: the ports, the registers, the port budgets, the outlines and every
signal and supply pin. Each revision's sign-off freezes ports, pins, pin order and, where
it did before, the outline against the same reference layouts as before, built from the
same scripts.

The figures above come from the release runs in *Pinyon-PSCH release 1.7*.

What the chip's runs must cover
-------------------------------

The block's sign-off does not check these, so the chip's own runs must:

- Density: the block's DRC ran without the density rules, and the chip's fill and
  density check must cover the block's area.
- SRAM interiors: DRC and LVS treat the SRAMs (15 in releases 1.0 to 1.2, 1.5 and 1.6, 10 in
  release 1.3) as the kit's black boxes.
- The skew between the two clock pins, in both directions (section *Clocks*).
- The chip's own grid and its share of the IR-drop budget: the block's figure counts
  its own grid from the TopMetal2 crossings only.
- Timing between the block and the chip's logic on the views, with the chip's own
  drivers and loads on the ports.

Building the releases
---------------------

The RTL in ``rtl/`` is release 1.0's function with the reset and warm-up changes of
release 1.7, and the testbench and constraints are release 1.0's. Every revision is built
from them by the scripts that ``make signoff`` calls for each ``FLOW_VARIANT``, and each
is signed off with a configuration of its own. The release column names the release
whose function and outline the revision has, and release 1.7 lays each one out:

==================  =======  =======================  ================================
``FLOW_VARIANT``    Release  Script                   Sign-off configuration
==================  =======  =======================  ================================
``base`` (default)  1.0      ``scripts/signoff.sh``   ``signoff/psch.toml``
``strip``           1.0      ``scripts/signoff.sh``   ``signoff/psch-strip.toml``
``base-eco``        1.1      ``eco/signoff.sh``       ``signoff/psch-base-eco.toml``
``strip-eco``       1.1      ``eco/signoff.sh``       ``signoff/psch-strip-eco.toml``
``fast``            1.2      ``fast/signoff.sh``      ``signoff/psch-fast.toml``
``fast-strip``      1.2      ``fast/signoff.sh``      ``signoff/psch-fast-strip.toml``
``deep``            1.3      ``deep/signoff.sh``      ``signoff/psch-deep.toml``
``deep-eco``        1.4      ``eco/sat_signoff.sh``   ``signoff/psch-deep-eco.toml``
``lp``              1.5      ``lp/signoff.sh``        ``signoff/psch-lp.toml``
``lp-strip``        1.5      ``lp/signoff.sh``        ``signoff/psch-lp-strip.toml``
``compact``         1.6      ``compact/signoff.sh``   ``signoff/psch-compact.toml``
==================  =======  =======================  ================================

``SIGNOFF_ARGS=--release`` signs off with the release bars. Build results go to
``build/``, which may be a link to a cache folder.

``make signoff`` rebuilds the base from the RTL to GDS, which takes about three
minutes, and runs ``signoff run signoff/psch.toml`` on it, which took 80 minutes at
cb7f601 with the strip revision's run beside it. It then runs the project's own checks of what the sign-off command does not
measure: utilization, pin sides and macro placement on the routed DEF, the
clock-insertion targets on the extracted layout, TopMetal2 spacing on the GDS, the
scan flush on the routed netlist, the four-state reset simulation and the pin
comparison of both outlines. Last, ``make handoff`` writes the views of section
*Hand-off views* into ``build/handoff/REVISION`` and checks the set. The strip
revision's configuration also freezes its ports and pins against the base's routed
layout, so ``make signoff FLOW_VARIANT=strip`` builds the base first when it is
missing.

For release 1.1, ``eco/signoff.sh`` rebuilds the revision's release 1.0 layout, which
holds the frozen pins and outline. It then applies the patches in ``eco/`` to a copy of
the sources in ``build/eco/src``, synthesizes the copy (``make eco-synth``) and lays the
revision out from it in release 1.0's outline and work folder
(``make final FLOW_VARIANT=base-eco`` or ``strip-eco``, under three minutes). The sign-off
configurations of both revisions freeze the ports, pins, pin order and outline against the
release 1.0 layout of the same outline. The own checks and the hand-off views follow as
for release 1.0, with the four-state simulation run on the patched RTL.

For release 1.2, ``fast/signoff.sh`` also rebuilds the revision's release 1.0 layout,
because the grade's frozen pins and outline start from it. It then copies release 1.1's
patched sources to ``build/fast/src``, synthesizes them for 7.40 ns
(``make fast-synth``), and lays the revision out with the grade's period and SRAM
clock window (``make final FLOW_VARIANT=fast``, about two minutes). The grade's
sign-off configurations include its limits and freeze ports, pins, pin order and
outline against the release 1.0 layout. The own checks and the hand-off views follow
as for release 1.0, with the clock-insertion check judging the grade's window at both
corners. The strip revision also compares its pins with the grade's base.

For release 1.3, ``deep/signoff.sh`` rebuilds release 1.0's base, since the derivative's
frozen ports and pin order start from it and its hand-off compares pins with it. It then
copies release 1.1's patched sources to ``build/deep/src``, applies the patch in
``deep/``, synthesizes the copy against the flow's cell Liberty (``make deep-synth``) and
lays the derivative out in its own work folder, ``build/flow-deep``
(``make final FLOW_VARIANT=deep``, about two minutes). The own checks add the bin store's
unit test (``make deep-bin-test``) and the spare census (``make deep-spares``), and the
floorplan check holds the utilization window at both ends. ``make deep-power-sources``
writes the supply feed points of the derivative's die into
``signoff/psch-deep.power.toml`` from its routed DEF.

For release 1.4, ``eco/sat_signoff.sh`` rebuilds release 1.3's derivative, which holds the
frozen pins and outline. It then applies the two patches ``eco/sat_flag_rtl.patch`` and
``eco/sat_flag_bench.patch`` to a copy of the derivative's sources and the model in
``build/deep-eco/src``, synthesizes the copy (``make sat-synth``) and lays the revision
out in the derivative's floorplan and work folder, with the derivative's spare islands
(``make final FLOW_VARIANT=deep-eco``, under three minutes). The sign-off configuration
freezes the ports, pins, pin order and outline against release 1.3's layout. The own
checks follow as for release 1.3, with the bin store's unit test on the patched copy
(``make sat-bin-test``) and the spare census on the revision's layout, and add the pin
comparison against release 1.3 (``make sat-pins``).

Releases 1.1 and 1.4 were first built as changes on the routed layouts of releases 1.0
and 1.3. Their change scripts and the digests of the earlier release records stay in
``eco/``, but no target, CI step or sign-off script uses them, because the RTL under
those layouts has changed since.

For release 1.5, ``lp/signoff.sh`` rebuilds release 1.0's base, and for the strip outline
release 1.0's strip, then lays out release 1.1 of the same outline from its RTL
(``make eco-synth``, ``make final FLOW_VARIANT=base-eco`` or ``strip-eco``) and runs the
sign-off's power check on it. It then copies release 1.1's patched sources to
``build/lp/src`` with the revision's modules from ``lp/rtl`` over them, synthesizes the
copy against the flow's cell Liberty (``make lp-synth``), lays the revision out in its own
work folder, ``build/flow-lp`` (``make final FLOW_VARIANT=lp``, about two minutes), and
checks the committed feed points against the routed DEF (``make lp-power-sources-check``;
``make lp-power-sources`` writes them). The own checks add the pin comparison against
release 1.0's base, the gate tree, the unit equivalence (``make lp-equiv``, about six
minutes), the unit tests on their mutants (``make lp-unit-mutants``) and the power table
of release 1.1 against release 1.5 (``make lp-power-compare``).

For release 1.6, ``compact/signoff.sh`` rebuilds release 1.0's base and release 1.5's base
and runs the sign-off's power check on release 1.5's base, then lays out release 1.1's
base from its RTL and runs the power check on it too. The compact outline takes the power
revision's netlist of the same checkout. It then lays the netlist out in the compact
outline's work folder, ``build/flow-compact`` (``make final FLOW_VARIANT=compact``, about
six minutes), checks the committed feed points (``make compact-power-sources-check``;
``make compact-power-sources`` writes them) and signs it off. The own checks add the SRAM
pin-edge clearance (``make compact-clearance``), the pin comparison with release 1.0's
base and the offsets (``make compact-pins``) and the power tables against releases 1.1 and
1.5. ``make compact-trial`` runs the global-route trial of the placed outline and counts
the nets across the band's edge, and ``make compact-congestion-map`` draws the trial's
overflow. ``make compact-earlier-releases`` lays out release 1.0's strip and releases 1.1
to 1.4 in the same build folder.

Your checkout will count a little differently from the release runs. The
sign-off's lock check compares the limits file with the locked copy beside the
checkout, which a checkout on its own does not have. The check is then not
applicable, and the verdict counts one check fewer:

=======  =====================  =====================  ==============================
Release  Checks passed, base    Checks passed, strip   Own steps, strip, empty build
=======  =====================  =====================  ==============================
1.0      29                     30                     11
1.1      30                     30                     12
1.2      30                     30                     14
1.3      30 (one revision)      none                   none
1.4      30 (one revision)      none                   none
=======  =====================  =====================  ==============================

A run of a strip revision in an empty build folder lays out the base first as an
extra own step (``layout_base``, and also ``layout_grade_base`` for release 1.2),
which the own-step counts above include. The release runs started the strip
revision once the base's layout was written.

``make ci`` is the test command, which ``.ci/run`` calls. It runs these steps in turn
and ends with a line ``N passed, N failed``:

- the model's self-test,
- ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants``,
- synthesis,
- the flow through global placement, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply, and
  then holds the placed design to the floorplan and scan targets,
- the equivalence check of the placed and stitched netlist against the RTL
  (``make equivalence-placed``),
- the scan flush through all eight chains,
- ``signoff run --early`` on the placed DEF,
- the patched testbench of release 1.1 (``make eco-bench``, which runs
  ``signoff run signoff/psch-base-eco.toml --only lock,design,bench`` on the patched
  copy),
- the speed grade's synthesis at 7.40 ns, its flow through global placement
  (``make flow-ci FLOW_VARIANT=fast``) and ``signoff run --early`` of
  ``signoff/psch-fast.toml`` on its placed DEF (``make fast-early``),
- the derivative's synthesis, its flow through global placement with the spare islands
  (``make flow-ci FLOW_VARIANT=deep``), the spare census on its placed DEF and
  ``signoff run --early`` of ``signoff/psch-deep.toml`` on it (``make deep-early``),
- the patched testbench of release 1.4 (``make sat-bench``, which runs
  ``signoff run signoff/psch-deep-eco.toml --only lock,design,bench`` on the patched copy)
  and the four-state reset simulation on its RTL (``make sat-four-state``),
- the locked testbench on the power revision's RTL with coverage (``make lp-bench``), the
  unit equivalence and its fault test (``make lp-equiv``, ``make lp-equiv-fault``), the
  mutant proofs and their fault test (``make lp-mutant-proofs``, ``make
  lp-mutant-proofs-fault``), the unit tests on their mutants (``make lp-unit-mutants``),
  and the revision's synthesis,
  flow through global placement (``make flow-ci FLOW_VARIANT=lp``) and ``signoff run
  --early`` of ``signoff/psch-lp.toml`` on its placed DEF (``make lp-early``),
- the compact outline's flow through global placement
  (``make flow-ci FLOW_VARIANT=compact``) and ``signoff run --early`` of
  ``signoff/psch-compact.toml`` on its placed DEF (``make compact-early``),
- the floorplan, TopMetal2, outline, gate-tree, SRAM clearance, crossing-count, power-table
  and hand-off checks on deliberately bad inputs,
- the four-state reset simulation.

The other targets are ``make cases`` (test cases from the model), ``make bench`` (the
testbench runs), ``make synth-report`` (cells by unit), ``make place``, ``make final``,
``make clock-insertion``, ``make grt-trial``, ``make slack``, ``make picture``,
``make picture-final``, ``make views``, ``make handoff``, ``make eco-source``,
``make eco-synth``, ``make fast-source``, ``make fast-synth``, ``make fast-bench``,
``make fast-retime``, ``make fast-early``, ``make deep-source``, ``make deep-synth``,
``make deep-bench``, ``make deep-bin-test``, ``make deep-spares``, ``make deep-early``,
``make deep-power-sources``, ``make sat-source``, ``make sat-synth``, ``make sat-bench``,
``make sat-cases``, ``make sat-four-state``, ``make sat-bin-test``, ``make sat-pins``,
``make lp-source``, ``make lp-synth``, ``make lp-diff``, ``make lp-bench``,
``make lp-four-state``, ``make lp-early``, ``make lp-power-sources``,
``make lp-enable-paths``, ``make lp-measure-runs``, ``make lp-power-table``,
``make lp-load-rates``, ``make lp-gate-rates``, ``make lp-predict``,
``make lp-power-compare``, ``make lp-equiv``, ``make lp-equiv-fault``,
``make lp-unit-tests``, ``make lp-unit-mutants``, ``make lp-mutant-proofs``,
``make lp-mutant-proofs-fault``, ``make compact-trial``, ``make compact-crossing``,
``make compact-congestion-map``, ``make compact-early``, ``make compact-clearance``,
``make compact-pins``, ``make compact-power-sources`` and
``make compact-earlier-releases``.
