Compact outline
===============

Release 1.6 lays release 1.5's base netlist out in the compact outline ``compact``, a die
of 2721.12 x 1606.50 um (4,371,479 um2, 1.694 to 1) against the slot's 4,400,000 um2, at
59.57% utilization against 41.90% in release 1.5's base. The plan's section *Compact
outline at 60% utilization* gives the floorplan and its derivation. This record gives the
trials and passes that decided it, with the layout flow on 8 threads unless a row says
otherwise. The release record is *Pinyon-PSCH release 1.6*.

Outline arithmetic
------------------

Release 1.5's routed standard cells (802,270 um2) and the SRAMs (1,753,470 um2) need a
core of 4,263,093 um2 at 59.95%. A die of 1.7 to 1 with release 1.0's margins gives 418
rows (1580.04 um) and then 5,621 sites (2698.08 um), a die of 2718.24 x 1602.72 um
(4,356,578 um2). The first full pass on that provisional outline routed 813,519 um2 of
cells (60.21%, over the window). The outline was frozen at that figure plus 1%, and the
passes on it changed the layout settings (below), which took the routed cells to
803,186 um2 (59.52%). The outline was then frozen again at 803,186 um2 plus 1%
(811,218 um2): 5,627 sites x 419 rows, a core of 2700.96 x 1583.82 um and a die of
2721.12 x 1606.50 um. Its routed layout holds 794,633 um2 of cells, 59.57% of the core,
2,791 um2 of cells over the window's low end of 59.5% and 18,598 um2 under its high end.

Crossing demand
---------------

``scripts/crossing_demand.py`` counts the nets that have a pin in the band and a pin in
the field, with the SRAM pins in the field and the block's pins in the band
(``make compact-crossing``). On the final outline's placement:

.. code-block:: text

    crossing_demand: 40310 nets, 833 cross the band's south edge
    crossing_demand: gaps 45.12 114.56 133.28 54.56 um, 1444 tracks on Metal2 and Metal4 at 0.48 um, demand 57.7% of them

Of the 833, 680 are nets that synthesis and repair named (the bin store's pair words and
write words, addresses and enables, and the buffers on them), 33 the lanes' rails, 19 and
18 the segment store's words and current partial, and 23 the peak search's first stage,
part of whose registers the placer put in the field's channels. The plan counted about
750 before enables, clocks, scan and resets.

First trial: the plan's floorplan as given
------------------------------------------

The first trial placed the plan's floorplan as written: all three columns top-aligned under
the band, the gaps shared 1:2:2:1 (57.60, 114.56, 115.04, 57.44 um) with soft blockages over
them, the flow's placement density of 0.55 and the platform's Metal2 cut of 65%
(``make grt-trial``). Global routing at placement overflowed by 9,769, almost all of it
vertical and in the gaps beside the columns: 8,315 on Metal2 (used to 39.8% of its
capacity after the 65% cut), 1,382 on Metal4, 55 on Metal3 and 17 on Metal5, with the
tightest area at the east column's north-east corner at 109% of what detailed routing can
fill. The router's lines are in ``tools/excerpts/compact-trials.txt``.

By region, the channel between the west and centre columns took 4,962 of it, the channel
between the centre and east columns 2,649, the outer margins 1,948 and the columns' own pin
channels 138, and 72 was horizontal. The picture
(``runs/psch-compact-trial1-placed.png``) and the congestion map
(``runs/psch-compact-trial1-congestion.png``, drawn by ``scripts/congestion_map.py`` from
the trial's congestion report, with vertical overflow in red and horizontal in yellow over
the trial's floorplan, the gaps in blue) show the cause. The floorplan of that map was
written again by ``flow/floorplan.py --align top --gap-blockage soft`` with the trial's
shares, and its east column moved back by 7.2 um to the trial's place, since the east
column now lies on the router's grid. The placer kept every cell 40 um off the fixed macros
(the placer's warning, in ``tools/excerpts/compact-trials.txt``, gives 71.9% of the free
rows filled instead of 38.0%), so the captures of the upper west bank pair went
into the band and their 64-bit buses crossed the edge. The count above found 1,997
crossing nets in that placement. The next trial's placement, read by region, held 2,429
cells in the soft-blocked gaps and 2,247 in the rows under the west and centre columns,
whose nets cross the gaps again, so soft blockages do not keep this placer's logic out.

Trials
------

Each trial below changed what the one before it showed, judged at placement by the global
route's overflow. The first nine ran on the provisional outline and the last three on the
frozen ones. Trials with fewer threads than 8 are marked.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 12 12

   * - Change (cause seen in the trial before)
     - Overflow
     - Metal2
     - Metal4
     - Wire (m)
   * - Plan's floorplan as given
     - 9,769
     - 8,315
     - 1,382
     - 5.15
   * - Regions holding each channel's registers in its channel
     - 60,326
     - 36,198
     - 18,048
     - 7.44
   * - Regions, partial gap blockages (10%), density 0.75, hard blockages under the columns, halo 0 (5 threads)
     - 230,036
     - 121,600
     - 97,957
     - 8.74
   * - No regions, density 0.75, halo 0, partial gaps, hard rows under the columns (5 threads)
     - 4,694
     - 2,660
     - 456
     - 4.19
   * - Gaps shared 13/33/38/16%, since the channel between the centre and east columns carried most (7 threads)
     - 3,808
     - 1,966
     - 410
     - 4.17
   * - West and centre columns on the south edge (7 threads)
     - 635
     - 536
     - 88
     - 4.12
   * - Metal2 cut 50%, since the gaps hold few cells (7 threads)
     - 221
     - 164
     - 36
     - 4.10
   * - Hard gap blockages, Metal2 cut 40% (7 threads)
     - 22
     - 4
     - 5
     - 4.06
   * - The same with partial gap blockages (10%, 5 threads)
     - 103
     - 51
     - 25
     - 4.10
   * - First frozen outline, Metal2 cut 40%
     - 169
     - 96
     - 32
     - 4.20
   * - First frozen outline, Metal2 cut 30%, east column on the router's 7.2 um grid
     - 51
     - 0
     - 0
     - 4.18
   * - Final outline
     - 29
     - 0
     - 0
     - 4.13

Regions were dropped: the placer put each pair's selection gates outside them, in the
band at the edge, 220 um from their captures, so 634 capture nets and 299 pair-word nets
crossed the edge. With the halo at 0 the
channel registers fell into their channels by themselves. A band at density 0.55 spread
the lanes and the peak search over the field. The rows under the west and centre
columns drew cells whose nets crossed the gaps twice, and with the columns on the south
edge they became band rows over them. The last vertical overflow sat in one grid cell at
the corner where the east column channel opens into the band, part covered by the top
segment SRAM (capacity 11, usage 14); with the east column's west edge on the router's
grid that cell is whole. Two other changes were tried on the first frozen outline and not
kept: keeping cells out of 15 um of the band at each gap's mouth (overflow 72, Metal2 9,
Metal4 12), and every column on the router's grid (5 threads), which put a TopMetal1 strap
across a column's edge and left 30 router violations (TopVia1 cut shorts of the SRAM
grid).

Full passes
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Pass
     - Cells (um2)
     - Utilization
     - Setup (ns)
     - Hold (ns)
     - Router violations
   * - Provisional outline, Metal2 cut 40%
     - 813,519
     - 60.21%
     - +1.189
     - +0.092
     - 0
   * - First frozen outline, Metal2 cut 40%
     - 806,517
     - 59.59%
     - +1.298
     - +0.094
     - 0
   * - First frozen outline, Metal2 cut 30%, east column on the router's grid
     - 804,621
     - 59.55%
     - +1.187
     - +0.095
     - 0
   * - The same with the SRAM output buffers
     - 803,186
     - 59.52%
     - +1.121
     - +0.095
     - 0
   * - Final outline
     - 794,633
     - 59.57%
     - +1.124
     - +0.083
     - 0

Setup and hold in this table are the ECO's own reading on nominal extracted wires, setup
at slow and hold the worse of slow and fast. A trial sign-off of the third pass failed one
check, ``electrical``, and was stopped: the top segment SRAM's ``A_DOUT[3]`` drove
66.12 fF against its limit of 64 fF at slow, while the ECO read 59.9 fF on the nominal
rules, which sign-off's maximum RC scales by 1.12. The routed ECO now buffers an SRAM
output at its pin where the nominal figure exceeds 95% of 64 / 1.12 fF (three outputs in
the next pass, none in the final pass, whose placement left every SRAM output under the
figure).

Final trial
-----------

On the final outline the trial at placement has no Metal2 or Metal4 overflow, at the
band's edge, in the gaps or anywhere else. The 29 that remain are horizontal, 19 on
Metal3 and 10 on Metal5, in 22 grid cells (``runs/psch-compact-trial-congestion.png``, by
``make compact-congestion-map``):
15 in the band in front of the top segment SRAM's pins, at the west end of the east
column, 5 in the segment store's upper channel, one at the mouth of the channel between
the centre and east columns and one in a centre pin channel. Detailed routing left no
violation. Metal2 is used to 15.6% and Metal4 to 16.4% of their capacity after the cuts,
and the router's lines are in ``tools/excerpts/compact-trials.txt``.

The placed picture (``runs/psch-compact-placed.png``) has the band full from the west
pins to the east column, the captures and pair registers in each pin channel, the lanes
and part of the segment store's logic in the store's channels, and the gaps empty. The
routed picture (``runs/psch-compact-routed.png``) shows the Metal2 and Metal4 buses in the
gaps and the Metal3 and Metal5 buses along the pin channels.

Worst paths
-----------

The record run at 8ebd924 reads setup +0.848 ns at slow in functional mode and hold
+0.051 ns at fast. The worst setup path runs in the energy unit, from
``u_engine.u_energy.select_q[0]`` to ``scaled_q[6]``, 7.06 ns from the clock pin through 20 cells. Its
largest step is a ``nand3_1`` that drives 138 fF (two loads across the band) in 1.69 ns:

.. code-block:: text

     2  138.1832    1.8689    1.6947    7.4064 v _28731_/Y (sg13g2_nand3_1)
                                        9.8888   data arrival time
                                       10.7364   data required time
                                        0.8476   slack (MET)

The next paths end on the other bits of ``scaled_q``, and the first path of another group
(``scan_in[7]`` to ``u_axil.s_axil_awready``) has +2.29 ns. The worst hold path runs from
``scan_in[5]`` into a lane register, +0.051 ns at fast, then ``scan_in[4]`` into the report
queue (+0.077 ns) and a write word into bank 0 (+0.089 ns).

Against release 1.5's base
--------------------------

==========================  ======================  ======================
Figure                      Release 1.5 ``lp``      Release 1.6 ``compact``
==========================  ======================  ======================
Die                         3190.56 x 1946.70 um    2721.12 x 1606.50 um
Die area                    6,211,063 um2           4,371,479 um2 (-29.6%)
Utilization                 41.90%                  59.57%
Routed cells                802,270 um2             794,633 um2
Wire length                 3.662 m                 3.540 m
Setup, slow                 +0.954 ns               +0.848 ns
Hold, fast                  +0.079 ns               +0.051 ns
IR drop, VDD and VSS        0.044%, 0.049%          0.041%, 0.047%
Power, workload             26.418 mW               25.211 mW
==========================  ======================  ======================

Release 1.5's figures are those of its release runs, release 1.6's those of the record run
at 8ebd924, which the release run at 5c05186 gave again on a layout with the same digests.
The die is 31.7% smaller than release 1.0's base (6,404,028 um2). The power falls by
1.208 mW, 1.228 mW of it in the clock tree over the smaller die.

Own checks on bad inputs
------------------------

``tests/test_check_sram_clearance.py`` (SRAMs 60 um apart, pins 40 um from the core's
edge, an unread orientation, a DEF without rows), ``tests/test_check_outline.py`` (a pin on
another layer, of another shape, out of order, missing or on another edge) and
``tests/test_crossing_demand.py`` fail as they must, in ``make checks-selftest``. The
floorplan check failed on two real passes, at 60.21% and 59.42%. The digest check of the
synthesized netlist (``sha256sum --check`` of ``eco/release-1.5-synth.sha256``) failed
with one changed digit in the record: ``build/lp/synth/psch.v: FAILED``.

Not checked
-----------

- The gaps beside the columns carry hard placement blockages, not the soft blockages that
  the plan names, so no repeater, clock buffer or hold cell is placed there either: the
  vertical buses are driven from the band and the pin channels. Soft blockages kept no
  logic out of the gaps in the first trials, and partial ones (10%) left more overflow.

- The trials are placements and global routes of one placer seed. Between passes the
  routed cell area moved by up to 1.1%, and the final layout keeps only 2,791 um2 of
  cells over the window's low end, so a change that removes more cells needs the outline
  frozen again.
- The crossing count reads placement sides, not routed wires, and counts a net once
  however many of its pins lie on each side.
- The congestion maps show the grid cells over capacity only, not the usage under it.
