Derivative with 1024-word bin banks closure
===========================================

Release 1.3 lays out the derivative ``deep`` at 117.5 MHz: release 1.1's function with the
bin store in five 1024x64 SRAMs, in an outline of its own with spare islands. The budget,
floorplan and outline are derived in the plan's section *Derivative with 1024-word bin
banks*. This record gives the runs in order, with the outline and area of each, the timing
by path class, what each run changed, and what failed.

RTL and bench
-------------

The patch ``deep/bin_store_1024.patch`` on release 1.1's sources passed the locked
testbench, its cases and the WARM bench patch unchanged (``make deep-bench``, the
sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``): 16 of 16 bench
items, 11 cycles a sample, 99.4% of lines and 99.0% of branches, 27 of 30 mutants and 15 of
20 in control, the release bars. One survivor is new to the derivative: mutant 9 turns the
write address ``sample_pos[9:0]`` of ``addr_q`` into a 9-bit slice, and the locked bench,
whose cases never tell a bin of a bank's upper half from the one 512 below it, misses it.
The locked bench cannot change, so the bin store's unit test ``deep/bin_store_tb.sv``
(``make deep-bin-test``) writes and reads back all 5,120 positions with distinct words,
accumulates 40 positions with address bit 9 set and clear in every bank, and checks the
read priority and ``accum_done``. It passes on the derivative's RTL and fails on the
mutant (5,222 of 5,222 reads wrong), on bit 9 inverted (5,222) and on the read address
cut to 9 bits (2,612). It runs as an own step of the sign-off. The other seven survivors
are those of release 1.1 and the speed grade.

Synthesis against the flow's cell Liberty (``make deep-synth``) gave 39,062 cells, 6,731 of
them registers, 340 fewer than release 1.1, most of them the capture registers of the five
banks that the 1024x64 replaces.

Runs
----

Each run is the whole flow to GDS. The figures up to the frozen pass 2 are the flow's own
(its final report on extracted wires, and the floorplan check), and those of frozen pass 2
are the sign-off's, on a layout whose routed netlist and DEF are those of the sign-off and
release runs byte for byte.

============================  ==============  ==============  ==============
Figure                        Provisional     Frozen, pass 1  Frozen, pass 2
============================  ==============  ==============  ==============
Outline from (um2 of cells)   856,000         820,652         820,652
Die (um)                      3061.92 x       3039.36 x       3039.36 x
                              1924.02         1912.68         1912.68
Routed cells (um2)            816,652         820,740         820,415
Utilization                   41.30%          41.93%          41.93%
Setup, flow's report (ns)     +0.43           +0.65           +0.85
Hold, flow's report (ns)      +0.04           +0.05           +0.06
SRAM leads, slow (ns)         0.645 to 0.948  0.741 to 1.006  0.886 to 1.066
SRAM leads, fast (ns)         0.298 to 0.403  0.315 to 0.440  0.374 to 0.463
Router violations             0               0               0
============================  ==============  ==============  ==============

Provisional pass
~~~~~~~~~~~~~~~~

The derivative's netlist in the provisional outline from 856,000 um2 of cells, with the
grade's SRAM window (0.75 to 1.2 ns at slow, aim 0.96 ns). The routed cells came to
816,652 um2, 39,348 um2 under the provisional figure, because synthesis maps against the
flow's faster cell Liberty and the higher lead needs fewer hold cells on SRAM inputs. At
41.30% the layout lies under the window's low end, which is why the outline is then frozen
at this figure plus 4,000 um2 (plan, section *Outline*).

Bank 4, the lowest SRAM of the east column, led its channel registers by 0.645 ns at slow
and 0.298 ns at fast on the extracted layout, under both ends of the window. The tree's own
reading had been 0.946 ns. Its clock had been moved two levels up its tree to a net whose
driver lies far from the bank, and the long wire ran straight into ``A_CLK``, whose delay
after repair and routing differed from the placement estimate by 0.30 ns.

Frozen, pass 1
~~~~~~~~~~~~~~

The frozen outline from 820,652 um2, and a buffer at the pin of every SRAM clock that is
moved up its tree, with 0.15 ns more of advance to pay for it. Bank 4 came to 0.864 ns, but
bank 2 read 0.741 ns at slow, 0.009 ns under the low end: from 0.858 ns at the tree it fell
to 0.683 ns after repair and came back to 0.741 ns on the extracted layout. Over the ten
SRAMs, repair and routing moved the leads by -0.12 to +0.07 ns from the tree's reading to
the extracted layout, and bank 2's by -0.18 ns after repair.
``make clock-insertion`` failed on that SRAM (``insertion fail: R11: 1 SRAM clock leads
outside 0.75 to 1.20 ns at slow``). Cells 820,740 um2, 41.93%.

Frozen, pass 2
~~~~~~~~~~~~~~

The aim raised to 1.05 ns and the move threshold to 1.00 ns, so that the drift seen in pass
1 keeps every lead inside the window. The leads came to 0.886 to 1.066 ns at slow and
0.374 to 0.463 ns at fast, and the SRAM-input hold cells fell from 482 (4,835 um2) to 140
(1,317 um2). This layout is the one signed off.

- Sign-off slack: setup +0.827 ns at slow (``u_lanes.g_lane[1].u_lane.sum[131]`` to
  ``u_lanes.pair_q[155]``), hold +0.077 ns at fast (``u_segment.word_q[35]`` into segment
  bank 0's ``A_DIN``). No class fails.
- Cells 820,415 um2, 41.93%, with 24,482 um2 over the window's low end and 4,049 um2
  under its high end.
- ctrl minus core at the crossings within 0.111 ns at slow and 0.033 ns at fast.
- The global-route trial of the placed macro field (``make grt-trial FLOW_VARIANT=deep``)
  reported overflow 0, its tightest place 86% full in the column channel between the west
  and centre columns (993.6, 878.4 um), and 13.35% of the routing resources used.

Area by class
-------------

``fast/area_classes.py`` on the routed netlists (antenna diodes, which are not in the
netlist, left out; the SRAM pin buffers count as clock):

==========================  ============  ==============  ==============
Class (um2)                 Provisional   Frozen, pass 1  Frozen, pass 2
==========================  ============  ==============  ==============
Flops                       427,756       427,768         427,839
Logic                       249,830       249,872         249,876
Buffers and inverters       74,307        75,751          79,012
Ties                        22,934        23,079          23,079
Clock                       28,199        28,299          28,270
Spares                      4,400         4,400           4,400
Hold cells, SRAM inputs     4,200 (408)   4,835 (482)     1,317 (140)
Hold cells, scan data       3,184 (412)   4,355 (465)     4,222 (446)
Hold cells, other           1,787 (141)   2,315 (220)     2,330 (224)
Total                       816,598       820,675         820,345
==========================  ============  ==============  ==============

Against release 1.0's base (881,049 um2 by the same script), the flops fell by 21,400 um2
with the 338 registers fewer, and the ties by 7,300 um2.

Path classes
------------

``fast/retime.sh`` (the classes of the run record *Speed grade 135 MHz closure*) on the
layout and parasitics of the sign-off run of frozen pass 2, at 8.51 ns, with every endpoint
within 2.0 ns listed:

================  ================  ==========================================
Class             Worst (ns)        Note
================  ================  ==========================================
``sram_dout``     +1.944            the 1024x64 DOUT captures, no logic between
``bin_rmw``       +1.231
``lane_energy``   +0.827            the worst path of the block
``sram_input``    over +2.0
``port``          +1.248
``crossing``      over +2.0
``other``         +0.869
``hold``          +0.065 at fast    sign-off reads +0.077 ns
================  ================  ==========================================

The earlier passes were not re-timed by class: their layouts were not signed off, and the
script reads the sign-off run's database and parasitics. Their flow figures are in the
table of section *Runs*. The DOUT captures keep 1.9 ns, where the plan's read budget leaves 0.17 ns at zero lead:
the lead of 0.9 to 1.1 ns and the capture register's wire of a few um give the rest.

Pictures
--------

``runs/psch-deep-placed.png`` shows the placed cells of frozen pass 2 and
``runs/psch-deep-routed.png`` its routing (Metal2 to Metal5 and the TopMetal1 straps),
written by ``make picture`` and ``make picture-final`` with ``FLOW_VARIANT=deep``. The
logic band fills the north with the two through-bus regions near 0.3 W and 0.7 W, the bank
channels and the column channels hold the bin store's registers, and the rows under the
west and centre columns stay nearly empty. Routing is densest over the logic band and in
the bank channels.

Record run
----------

After the first release run (below), ``signoff run signoff/psch-deep.toml --record`` on the
layout of frozen pass 2 gave ``SIGNOFF PASS psch-deep: 30 passed`` (not applicable: rebuilt,
levels, faults, record) and wrote the derivative's rows of ``runs/signoff.csv``. Its DRC ran
all the kit's rules, the extra rules included, in 63 minutes and found nothing. The figures
equal those of the release run in *Pinyon-PSCH release 1.3*.

What failed
-----------

- The first release run, at f4266f4, gave ``SIGNOFF FAIL psch-deep: 29 passed; failed:
  frozen, record``. The frozen check could not load its start, release 1.0's routed base,
  because that layout holds the 512x64, whose views the derivative's configuration did not
  name (``unknown library cell referenced (RM_IHPSG13_1P_512x64_c2_bm_bist)``). The
  configuration now names them, with the reason, and the frozen check passes 2 of 2 items.
  The record check had no rows of the derivative in ``runs/signoff.csv``, which the record
  run then wrote. Every other check and own step passed in that run.

- The provisional pass and frozen pass 1 failed the clock-insertion check (above).
- The CI step that counts the spares on the globally placed derivative failed on its first
  run: before the tree, the spare flops hang on the ``core_clk`` port's net, which the DEF
  marks as a signal net, and the census did not read the SRAM LEFs. The census now accepts
  that net before the tree and reads the SRAM LEFs.
- Mutant 9 survives the locked testbench (above).
