Pinyon-PSCH runs
================

Each row is a run that decided something. Up to the first clock tree, slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty,
on placement parasitics, and hold is before the tree and repair. From the first
full pass on, the figures are those of the whole sign-off run on the extracted
layout: setup is the worst of every mode and corner (slow, functional mode), hold
the worst at the fast corner. Overflow is that of the flow's last global route,
and DRC counts the router's violations and then the sign-off decks'. Area is the
standard-cell area without the macros and fill cells. The records below the table
give the reports and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First placement, LANES 4
     - c456bfd
     - detailed placement, global-route trial
     - +0.59
     - 0
     - -0.71
     - 1
     - not run
     - 905,863
   * - Placement, LANES 3
     - 2b970e5
     - detailed placement, global-route trial
     - +0.83
     - 0
     - -0.71
     - 6
     - not run
     - 829,280
   * - Scan chains and first clock tree
     - 629a8c2
     - clock tree and repair
     - 0.00
     - 0
     - +0.10
     - not run
     - not run
     - 876,994
   * - First full pass
     - 3e2acee
     - GDS, whole sign-off run
     - +1.044
     - 0
     - +0.041
     - 12
     - 0 and 0
     - 884,261
   * - Frozen outline
     - 7617d19
     - GDS, whole sign-off run
     - +0.794
     - 0
     - +0.075
     - 8
     - 0 and 0
     - 882,771
   * - Strip trial
     - 58d93db
     - GDS, whole sign-off run (strip)
     - +0.376
     - 0
     - +0.057
     - 364
     - 0 and 0
     - 877,221
   * - Port-buffer ECO
     - 2835936
     - GDS, whole sign-off run
     - +0.794
     - 0
     - +0.075
     - 8
     - 0 and 0
     - 882,764
   * - Strip with the ECO
     - 5772b5f
     - GDS, whole sign-off run (strip)
     - +0.376
     - 0
     - +0.057
     - 364
     - 0 and 0
     - 877,228
   * - Feed points and hand-off views
     - d615c96
     - GDS, whole sign-off run, hand-off views
     - +0.794
     - 0
     - +0.075
     - 8
     - 0 and 0
     - 882,764
   * - Strip with feed points and hand-off views
     - 6fef9cb
     - GDS, whole sign-off run (strip), hand-off views
     - +0.376
     - 0
     - +0.057
     - 364
     - 0 and 0
     - 877,228
   * - Closure of both revisions
     - 4094689
     - GDS, whole sign-off run, hand-off views
     - +0.953
     - 0
     - +0.056
     - 20
     - 0 and 0
     - 881,120
   * - Closure of both revisions (strip)
     - 4094689
     - GDS, whole sign-off run (strip), hand-off views
     - +1.026
     - 0
     - +0.075
     - 8
     - 0 and 0
     - 881,974
   * - Release 1.0
     - 801b85f
     - GDS, whole sign-off run with the release bars, hand-off views
     - +0.953
     - 0
     - +0.056
     - 20
     - 0 and 0
     - 881,120
   * - Release 1.0 (strip)
     - 801b85f
     - GDS, whole sign-off run with the release bars (strip), hand-off views
     - +1.026
     - 0
     - +0.075
     - 8
     - 0 and 0
     - 881,974
   * - WARM interrupt ECO, first layout checks (both revisions)
     - 3cad4d3
     - ECO on the routed release 1.0, sign-off without the bench checks
     - +0.953 and +1.026
     - 0
     - +0.056 and +0.075
     - 20 and 8 (release 1.0)
     - 9 and 8 in the router's first pass, 0 left; 0 and 0
     - 881,345 and 882,199
   * - Record of release 1.1
     - 6c93f4d
     - ECO, whole sign-off run, hand-off views
     - +0.953
     - 0
     - +0.056
     - 20 (release 1.0)
     - 0 and 0
     - 881,345
   * - Record of release 1.1 (strip)
     - 6c93f4d
     - ECO, whole sign-off run (strip), hand-off views
     - +1.026
     - 0
     - +0.075
     - 8 (release 1.0)
     - 0 and 0
     - 882,199
   * - Release 1.1
     - 91ac1da
     - ECO, whole sign-off run with the release bars, hand-off views
     - +0.953
     - 0
     - +0.056
     - 20 (release 1.0)
     - 0 and 0
     - 881,345
   * - Release 1.1 (strip)
     - 91ac1da
     - ECO, whole sign-off run with the release bars (strip), hand-off views
     - +1.026
     - 0
     - +0.075
     - 8 (release 1.0)
     - 0 and 0
     - 882,199
   * - Speed grade, base run 1
     - before 774d81c (SRAM aim 0.93 ns, moved below 0.75 ns)
     - GDS, sign-off slack, clocks and electrical at 7.40 ns
     - +0.227
     - 0
     - +0.070
     - not kept
     - 0, decks not run
     - 884,986
   * - Speed grade, base run 2
     - settings of 774d81c
     - GDS, sign-off slack, clocks and electrical at 7.40 ns
     - +0.259
     - 0
     - +0.049
     - 3
     - 0, decks not run
     - 882,386
   * - Speed grade, strip run 1
     - settings of 774d81c
     - GDS, sign-off slack, clocks and electrical at 7.40 ns (strip)
     - +0.229
     - 0
     - +0.049
     - 4
     - 0, decks not run
     - 881,114
   * - Record of release 1.2
     - 5814971
     - whole sign-off run, hand-off views; power and IR failed (workload at 8.51 ns)
     - +0.259
     - 0
     - +0.049
     - 3
     - 0 and 0
     - 882,386
   * - Record of release 1.2 (strip)
     - 5814971
     - whole sign-off run (strip), hand-off views; power and IR failed as above
     - +0.229
     - 0
     - +0.049
     - 4
     - 0 and 0
     - 881,114

   * - Release 1.2
     - a96ff7b
     - whole sign-off run with the release bars, hand-off views
     - +0.259
     - 0
     - +0.049
     - 3
     - 0 and 0
     - 882,386
   * - Release 1.2 (strip)
     - a96ff7b
     - whole sign-off run with the release bars (strip), hand-off views
     - +0.229
     - 0
     - +0.049
     - 4
     - 0 and 0
     - 881,114
   * - Derivative, provisional pass
     - before 9ddf37e (outline from 856,000 um2, SRAM aim 0.96 ns)
     - GDS, flow's final report, clock-insertion check failed
     - +0.43 (flow)
     - 0
     - +0.04 (flow)
     - not kept
     - 0, decks not run
     - 816,652
   * - Derivative, frozen pass 1
     - before 9ddf37e (outline from 820,652 um2, pin buffers)
     - GDS, flow's final report, clock-insertion check failed
     - +0.65 (flow)
     - 0
     - +0.05 (flow)
     - 1
     - 0, decks not run
     - 820,740
   * - Derivative, frozen pass 2, first release run
     - f4266f4
     - whole sign-off run with the release bars, hand-off views; frozen and record failed
     - +0.827
     - 0
     - +0.077
     - 11
     - 0 and 0
     - 820,415
   * - Record of release 1.3
     - 441437a
     - whole sign-off run, every DRC rule
     - +0.827
     - 0
     - +0.077
     - 11
     - 0 and 0
     - 820,415
   * - Release 1.3
     - a044298
     - whole sign-off run with the release bars, hand-off views
     - +0.827
     - 0
     - +0.077
     - 11
     - 0 and 0
     - 820,415
   * - Release 1.4 change, partial runs
     - 47c3165
     - change stage, sign-off checks in parts, every DRC rule
     - +0.827
     - 0
     - +0.076
     - incremental route
     - 0 and 0
     - 820,415
   * - Release 1.4
     - e831791
     - whole sign-off run with the release bars, hand-off views
     - +0.827
     - 0
     - +0.076
     - incremental route
     - 0 and 0
     - 820,415
   * - Power revision, pass 1 (both outlines)
     - working tree before d51e5fb
     - routed, ``--only power,slack``
     - +1.035, +0.947
     - 0
     - +0.066, +0.066
     - not read
     - not run
     - 804,460, 799,586
   * - Power revision, pass 2, record runs
     - 2da01ce
     - routed, figures' checks with ``--record``
     - +0.945, +0.992
     - 0
     - +0.079, +0.070
     - 94 (``lp``)
     - 0 and not run
     - 802,600, 800,214
   * - Power revision, SRAM lead repair, record runs
     - f23423a
     - routed, figures' checks with ``--record``
     - +0.954, +0.992
     - 0
     - +0.079, +0.070
     - 94 (``lp``)
     - 0 and not run
     - 802,270, 800,499
   * - Release 1.5 (``lp``, ``lp-strip``)
     - d10ea1b
     - whole sign-off runs with the release bars, hand-off views
     - +0.954, +0.992
     - 0
     - +0.079, +0.070
     - 94 (``lp``)
     - 0 and 0
     - 802,270, 800,499
   * - Compact outline, first trial (the plan's floorplan)
     - working tree before 34f8785
     - global placement, global-route trial
     - not read
     - not read
     - not read
     - 9,769
     - not run
     - not read
   * - Compact outline, pass 1 (provisional outline)
     - working tree before 34f8785
     - routed, flow's own timing
     - +1.189
     - 0
     - +0.092
     - 198
     - 0 and not run
     - 813,519
   * - Compact outline, first frozen outline, Metal2 cut 30%, trial sign-off
     - working tree before f2168f0
     - routed, sign-off run stopped after 16 checks (``electrical`` failed)
     - +1.187 (flow)
     - 0
     - +0.095 (flow)
     - 116
     - 0 and not run
     - 804,621
   * - Compact outline, record run
     - 8ebd924
     - routed, figures' checks with ``--record``
     - +0.848
     - 0
     - +0.051
     - 58
     - 0 and not run
     - 794,633

Sizing and first placement
--------------------------

The first synthesis of the whole block at LANES 4 gave 46,440 cells (7,530
registers, 735,000 um2 of cells at synthesis), against the 30,000 cells of the
plan. A synthesis at each LANES value followed:

=====  ======  =========
LANES  Cells   Registers
=====  ======  =========
3      41,366  7,069
4      46,440  7,530
5      53,198  8,203
6      58,847  8,683
=====  ======  =========

The lanes are most of the engine (17,600 of its 22,800 cells at LANES 3), and a
lane at three lanes selects from 11 segments and table entries instead of 8, so
going from four lanes to three saves only 5,000 cells. No value comes near 30,000,
so the function stays whole and LANES is 3, the nearest. The sample interval
becomes 11 cycles, and the workload run of the testbench printed
``FIGURE cycles_per_sample 11.000`` against the limit of 15.29.

Both placements used the outline that the floorplan script derives from the
netlist (cells plus 15 um2 a flop for scan and 20% for the tree and repair, with
the macros, at 42% and 1.6 : 1). At LANES 3 the die is 3216.96 x 2022.30 um, and
the strip is 66 rows (249.48 um). Detailed placement reported 40.8% utilization.

Slack at placement (``make slack``), LANES 3::

    slack slow  setup wns   0.826 tns     0.000  hold wns  -0.713 tns  -309.446
    slack fast  setup wns   2.544 tns     0.000  hold wns  -0.296 tns  -131.400

The worst setup endpoints are the scan enables of lane registers (0.83 ns), which
the flow times with ``scan_en`` free, and the bin store's DOUT capture registers
(0.85 ns), whose paths are the SRAM's clock-to-DOUT. The worst hold endpoints are
SRAM data inputs (A_DIN), which the early SRAM clocks of the plan and hold repair
are meant to cover once the tree is built.

The global-route trial of the macro field (``make grt-trial``) gave::

    global route at placement: overflow 6
    Metal2          402767         65331           16.22%             0 /  2 /  4
    Metal3          735322        116544           15.85%             1 /  0 /  1
    Metal4          974340        103357           10.61%             0 /  1 /  1
    [INFO GRT-9011] Tightest area (2160.0, 1425.6) (2188.8, 1454.4) um: 101% of what detailed routing can fill

Before the floorplan put soft placement blockages at the mouths of the shared
channels, a trial on an early netlist overflowed by 49, with the congestion where
the pin channels open into the column channels. With the blockages the overflow
was 1 at LANES 4 and 6 at LANES 3, in single tiles; the 160 um pin channels and
200 um column channels of the plan hold the bank and segment buses. The remaining
overflow is left to the router and is to be checked at detailed routing.

Scan chains and first clock tree
--------------------------------

The chains are stitched at the end of global placement. The 104 ctrl_clk flops (the
AXI4-Lite bridge and the interrupt registers) form chain 7, and the 6,965 core_clk
flops are cut into seven strips of 995 from west to east. Each strip is ordered from
its scan_in pin by always taking the nearest flop left, which gave 147 mm of chain
wire against 173 mm for bands walked east and west in turn. No chain ends on a flop
fed straight from the other clock (46 such flops exist)::

    Scan flops: 6965 on core_clk, 104 on ctrl_clk
    Chain 0 (core_clk): 995 flops, 21080 um from scan_in to scan_out
    Chain 7 (ctrl_clk): 104 flops, 3383 um from scan_in to scan_out
    Stitched 8 chains, 146716 um in all

The equivalence check of the stitched netlist passed, and ``make scan-flush`` shifted
a marker and 0011 through all eight chains in 88 s, each arriving after exactly its
length. With the scan inputs of two neighbouring flops of chain 3 swapped by hand, the
flush failed on chain 3 (marker after 994 cycles, 34 of 76 bits wrong).

The tree was built with CTS_CLUSTER_SIZE 8 and CTS_BUF_DISTANCE 100 (the builder
raised it to 151.2 um), and timing was repaired after it with placement parasitics.
The insertion delays at the slow corner (``make clock-insertion``)::

    insertion sram leads 0.533 to 0.953 ns, 10 of 15 SRAMs within 0.5 to 0.8 ns
    insertion crossing ctrl_clk to core_clk: 45 pairs, ctrl minus core -2.894 to -2.832 ns
    insertion tree core_clk: 6965 registers, 3.470 to 3.601 ns
    insertion tree ctrl_clk: 104 registers, 0.685 to 0.698 ns

The SRAM clocks already come out early, but banks 1, 3 and 4 of the bin store and
segment banks 0 and 4 lead by more than 0.8 ns. The ctrl_clk tree is 2.9 ns shorter
than the core_clk tree, against the 0.2 ns that the plan allows, so it must be
lengthened before routing. Both are closed in the next run.


Mutants
-------

The first mutant run (``signoff run --only mutants``) caught 25 of 30 mutants over
all modules, one short of the bar of 85%, and 15 of 20 in control logic (bar 70%).
One survivor held bit 29 of the read data at 0, which no case could show because
every noise sum stayed under 2^29. The model's loud case (SHIFT 9, noise sum
590,243,865) went into the peak run, and the second run caught 26 of 30 (86.7%)
and 15 of 20 (75%).

These survivors remain, and no test at the ports can see them: a bin pair's
address register loaded for another pair's write while the bank's own enables stay
right; the bin clock gate's enable while armed; a lane clock gate's test enable;
the core-side guard against a ctrl reset, behind the bridge's own clearing of the
request's write flag; the arbitration term that keeps ``wready`` low for a lone
read; a lane gate's enable held on; the peak search's take condition; the bin
store's sample register loaded in every cycle (its inputs hold between samples);
and the reset of the bin read pipeline, whose stale entries reach an idle search.
The testbench shows the guard against a ctrl reset only together with the bridge's
own protection.

The derivative of release 1.3 draws its own mutants from its bin store and keeps the
bars (27 of 30, 15 of 20). The pair-address survivor is gone with the pairs, and a new
one survives: the write address of a bank cut from ``sample_pos[9:0]`` to 9 bits, which
no case of the locked testbench tells apart, since no case compares a bin of a bank's
upper half with the bin 512 below it. The bin store's unit test ``deep/bin_store_tb.sv``
(own step ``bin_store``) fails on that mutant, on bit 9 inverted and on the read
address cut to 9 bits (run record *Derivative with 1024-word bin banks closure*).

First full pass
---------------

The base went from the stitched netlist to GDS with ``make final`` (83 s on 8
threads) and through a whole ``signoff run`` (58 minutes), at the outline that the
floorplan script still took from the netlist estimate (3216.96 x 2022.30 um).

Two clock targets were closed after the tree and ahead of repair
(``flow/clock_balance.tcl``). The ctrl tree had arrived 2.86 ns before the core
tree at the crossings, so 22 ``sg13g2_buf_4`` were chained at the ``ctrl_clk``
root. Nine SRAMs led their channel registers by more than 0.7 ns and took one or
two buffers in front of ``A_CLK``. On placement parasitics
(``make clock-insertion``)::

    clock balance: ctrl minus core -2.860 ns at the crossings before, with sg13g2_buf_4
    clock balance: 22 buffers at the ctrl_clk root, ctrl minus core 0.011 ns
    insertion slow sram leads 0.535 to 0.698 ns, 15 of 15 SRAMs within 0.5 to 0.8 ns
    insertion fast crossing ctrl_clk to core_clk: 45 pairs, ctrl minus core -0.077 to -0.054 ns
    insertion verdict PASS

The same check on the unbalanced tree of the earlier trial failed with five
misses, as it should. With the ctrl tree late, the setup misses of the first trial
on the ctrl-side scan enables went away: repair after the tree started from
+0.978 ns instead of -1.585 ns, and added 1,231 hold buffers. Global routing ended
with an overflow of 12 in single tiles, and the router finished with no violation.

The sign-off run passed every measured check: setup 1.044 ns (slow, functional),
hold 0.041 ns (fast), electrical 19 of 19, IR, power, antenna, routing, DRC and LVS
(the SRAMs as the kit's black boxes). It failed on configuration alone::

    FAIL  structure    5 of 6 items passed, 29 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
    FAIL  crossings    1 of 2 items passed, 72 s
            fail unlisted/func: 144 crossings with no [[crossing]] entry: ...
            note: if core_clk and ctrl_clk keep a fixed phase, say so: related_clocks = [["core_clk", "ctrl_clk"]]
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL psch-base (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing,
      antenna, power, ir, drc, lvs, parasitics, slack, clocks, record

Every other failure was a pending row under which nothing failed. The two clocks
keep a fixed phase by specification, so they are now related clocks. The 14 unread
inputs are address bits 1:0, the protection attributes and write-data bits 31:28,
which no register holds, and are listed as allowed with that reason. The pending
list is empty. The check lines of this run are kept in
``runs/psch-base-first-signoff.txt``.

Frozen outline
--------------

The outline was then frozen at the routed cell area of the first full pass,
884,261 um2, which gives a die of 3190.56 x 2007.18 um at 41.9% and a strip of 66
rows (derivation in the specification's *Outline* section). At this outline the
tree gave bin banks 8 and 9 a clock only 0.18 ns ahead of their channel registers,
which no buffer in front of the SRAM can mend. The balance now moves such a clock
pin up its tree to the first net of the same polarity that is early enough and
below the fanout limit, and then trims it::

    clock balance: u_bins.g_bank\[8\].u_sram.u_macro clock moved 4 levels up to clknet_30_17_0_core_clk (0.544 ns earlier)
    clock balance: u_bins.g_bank\[8\].u_sram.u_macro                0 buffers, lead +0.693 ns
    clock balance: u_bins.g_bank\[9\].u_sram.u_macro clock moved 5 levels up to clknet_29_17_0_core_clk (0.738 ns earlier)
    clock balance: u_bins.g_bank\[9\].u_sram.u_macro                1 buffers, lead +0.610 ns

On the routed and extracted layout (``make clock-insertion INSERTION_STAGE=6_final
PARASITICS=extract``)::

    insertion slow sram leads 0.550 to 0.728 ns, 15 of 15 SRAMs within 0.5 to 0.8 ns
    insertion slow crossing ctrl_clk to core_clk: 45 pairs, ctrl minus core 0.002 to 0.128 ns, worst 0.128 ns against 0.2 ns
    insertion fast crossing ctrl_clk to core_clk: 45 pairs, ctrl minus core -0.049 to -0.006 ns, worst 0.049 ns against 0.2 ns
    insertion slow tree core_clk: 6965 registers, 3.136 to 3.446 ns
    insertion verdict PASS

Before this change the routed layout at the frozen outline had 13 of 15 leads in
range (0.260 ns for banks 8 and 9). The flow's ECO stage on the routed design
found setup at +1.080 ns and hold at +0.087 ns on its own extraction and changed
nothing; with a hold margin of 0.1 ns it had added 2,113 buffers and taken the core
to 42.6%, so its margin is 0.03 ns. Two builds of the layout from empty folders,
on 6 and 8 threads, wrote identical DEFs.

The whole sign-off run of this layout (``make signoff SIGNOFF_ARGS=--record``,
53 minutes, 50 of them in the DRC decks) passed, and so did every own check::

    PASS  slack        30 of 30 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  lvs          11 of 11 items passed, 886 s
    PASS  drc          3 of 3 items passed, 3078 s
    figures: ... setup_slack_ns=0.79419 hold_slack_ns=0.074682 timed_endpoints=30820 ...
    SIGNOFF PASS psch-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    9 passed, 0 failed

The worst setup path is in the energy unit (0.794 ns at slow), and the worst hold
is at a segment-store data input (0.075 ns at fast). Static IR drop is 0.048% on VDD
and 0.065% on VSS, with ideal supplies on each of the 32 TopMetal1 pin shapes of
each rail; the chip's TopMetal2 feed points are not modelled, so the figure is a
lower bound. The DRC decks ran without a density check, and the SRAMs are the
kit's black boxes in DRC and LVS. The rtl check's equivalence rests on 20,000
random cycles for 125 of 25,624 compare points (lane accumulator bits), which it
notes as not a full proof. The run wrote ``runs/signoff.csv``, and the check lines
are kept in ``runs/psch-base-signoff.txt``.

Strip trial and port buffers
----------------------------

The strip revision was built from the same netlist with ``make final
FLOW_VARIANT=strip`` and signed off once as a trial. It reached 47.8% (the
derivation gave 47.9%), the last global route left an overflow of 364 tracks
against the adjusted capacity (every edge with free tracks, 306 of the edges on
Metal2), and the router finished with no violation. The sign-off run failed on one
item besides the missing record row::

    FAIL  electrical   18 of 19 items passed, 108 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
    figures: ... setup_slack_ns=0.37566 hold_slack_ns=0.056841 ...
    SIGNOFF FAIL psch-strip (not signed off): 28 passed; failed: electrical, record

The flow buffers its ports before the scan chains are stitched, when the
``scan_in`` ports still have no load, so a chain's first flop met its pin directly
unless hold repair happened to put a buffer there. In the signed-off base a hold
buffer (``hold23086``) stood on ``scan_in[6]``, so the base passed by chance. A
buffer inserted at stitching moved the chaotic hold repair enough to take the base
to 42.004%, over the 42% of the floorplan check, so the mend went into the ECO
stage on the routed design instead: every signal port whose net meets anything but
a buffer, delay or antenna cell gets an ``sg13g2_buf_1`` at its pin, placed and
routed by ``follow_edits``. On both revisions it buffered ``scan_in[6]`` alone::

    eco: buffered port scan_in[6]
    eco: 1 ports buffered, overflow 0.0 edges 0 violations 0 setup 1.079310302734375 hold 0.028458923339843747 tns 0.0
    eco slow setup wns   1.080 tns     0.000  hold wns   0.203 tns     0.000
    eco fast setup wns   2.799 tns     0.000  hold wns   0.087 tns     0.000

The base is 41.9% with it. The strip trial's check lines are kept in
``runs/psch-strip-trial-signoff.txt``; its worst setup path is in the lanes (0.376 ns
at slow), and the strip revision is not signed off.

The base was then signed off again with the ECO (``make signoff
SIGNOFF_ARGS=--record`` at 2835936, 58 minutes): ``SIGNOFF PASS psch-base``, 29
checks passed, and 9 of 9 own checks. Its figures match the run before within the
record's tolerance (setup 0.794 ns, hold 0.075 ns, cell area 882,764 um2), and its
check lines replace the earlier ones in ``runs/psch-base-signoff.txt``.

The strip revision with the ECO (``make signoff FLOW_VARIANT=strip
SIGNOFF_ARGS=--record`` at 5772b5f, 49 minutes) then passed: ``SIGNOFF PASS
psch-strip``, 29 checks passed, and 9 of 9 own checks. Setup is 0.376 ns at slow
(a lane input register), hold 0.057 ns at fast (a bin-store data input), static IR
drop 0.073% on VSS, utilization 47.8%, SRAM leads 0.585 to 0.730 ns and the
crossings within 0.092 ns. The overflow of 364 tracks at global route is against
the adjusted capacity only, and the router left no violation. The check lines are
in ``runs/psch-strip-signoff.txt``.

Feed points and hand-off views
------------------------------

Until this run the IR-drop analysis fed each rail over the whole length of its
TopMetal1 pins, which leaves their resistance out. The chip feeds the pins from
TopMetal2 straps, so ``scripts/power_sources.py`` now writes a feed point wherever a
row of straps crosses a pin: rows 200 um apart, the first 100 um below the north
edge, and only inside the strip revision's die, so that one list serves both
revisions (288 points on VDD, 279 on VSS). The sign-off run notes::

    PASS  ir           2 of 2 items passed, 756 s
            note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 279 points of power.sources

=============================================  =======  =======
Feed (base, same layout)                       VDD      VSS
=============================================  =======  =======
Whole TopMetal1 pins (sign-off at 2835936)     0.048%   0.065%
Strap crossings 200 um apart (--only ir run)   0.054%   0.071%
Strap crossings 200 um apart (sign-off run)    0.054%   0.071%
=============================================  =======  =======

The pins add 0.006 percentage points, so nearly all of the block's drop lies below
TopMetal1, and the chip may space its straps wider at little cost to the block.

``make handoff`` then wrote the views of each revision from its routed layout
(about 15 s): the GDS, the router's abstract LEF, which carries antenna areas on every
pin, netlists with and without supply pins, SPEF for slow, typ and fast, the SDC of
each mode as read, and a Liberty model for each mode and corner, each written in a
session with one corner loaded. The constraints gained a switch that leaves the
port driving cell out for the views only. ``scripts/handoff.py`` checks the set;
``tests/test_handoff.py`` shows it failing on a fast view that carries the slow
delays, on a view without a port, on a LEF without pins, and on an empty or a
missing file (6 of 6 cases as expected). On the base::

    handoff: LEF 3190.56 x 2007.18 um, 409 signal pins, as in the netlist
    handoff: func slow: worst clock-to-output 6.531 ns, worst setup 1.104 ns
    handoff: func typ: worst clock-to-output 4.071 ns, worst setup 0.695 ns
    handoff: func fast: worst clock-to-output 2.739 ns, worst setup 0.386 ns

These are the largest entries of the tables, at the largest load and slew. At no
load, ``pk_valid`` leaves 4.07 ns after ``core_clk`` at slow and 1.69 ns at fast,
and ``smp_valid`` needs 2.79 ns of hold at slow and 1.20 ns at fast, since the arcs
include the block's clock insertion. The integration notes ask the chip's tree to
allow for it.

The base was signed off again with both changes (``make signoff
SIGNOFF_ARGS=--record`` at d615c96, 57 minutes): ``SIGNOFF PASS psch-base``, 29
checks passed, and 10 of 10 own steps, the hand-off included. Setup (0.794 ns),
hold (0.075 ns), cell area and the clock-insertion figures equal the run at
2835936. The check lines replace the earlier ones in ``runs/psch-base-signoff.txt``.

The strip revision followed (``make signoff FLOW_VARIANT=strip SIGNOFF_ARGS=--record``
at 6fef9cb, 53 minutes): ``SIGNOFF PASS psch-strip``, 29 checks passed, and 10 of 10
own steps. Setup (0.376 ns), hold (0.057 ns), cell area, utilization (47.8%) and the
clock-insertion figures equal the run at 5772b5f. Static IR drop with the same feed
points is 0.043% on VDD and 0.079% on VSS, against 0.073% on VSS with whole pins.
Its pins are all in the base's places (409 of 409, compared on the routed DEFs).
The commit added only the open row ``lock_cells`` to ``signoff/pending``, and the
verdict stayed PASS with it. The check lines are in ``runs/psch-strip-signoff.txt``.

Reading the strip revision's views afterwards showed that the router had written its
abstract with the base's height (``SIZE 3190.56 BY 2007.18``) and the shapes from
y = 249.48 um, so that a placer at the top would have reserved the strip too. The
check compared only pins and ports and passed it. ``make handoff`` now sets the
abstract's size to the die's and adds an ``ORIGIN`` at the die's lower-left corner
(``ORIGIN 0 -249.48`` and ``SIZE 3190.56 BY 1757.7`` for the strip revision, which
OpenROAD reads as a 3190.56 x 1757.7 um master with its pins where the DEF has them),
and the check fails unless both match the routed DEF. ``tests/test_handoff.py``
shows it failing on the abstract as first written (8 of 8 cases as expected). The
views were written again for both revisions at 64ac072 and passed the check; the
sign-off runs do not read them.

Last, both revisions were run with the release bars (``signoff run
signoff/psch.toml --release``, with ``-D variant=strip`` for the strip revision) at
a2b3a18 and 2a7c7a8, which differ only in the README, on the same layouts and with the open row ``lock_cells`` in
``signoff/pending``: ``SIGNOFF PASS psch-base: 30 passed`` in 16 minutes and
``SIGNOFF PASS psch-strip: 30 passed``, the record check included, which compared
the figures with ``runs/signoff.csv``.

Closure of both revisions
-------------------------

A review of the landed layout found five cases (design review L1 to L5); this
record gives the trials and the runs that close them.

*Strip revision frozen against the base (L1).* The strip revision now has its own
sign-off configuration, ``signoff/psch-strip.toml``, with the same limits and a
frozen table whose start is the base's routed DEF from the same build folder,
keeping ports, pins and pin order. On the routed layouts of the last sign-off::

    PASS  frozen       3 of 3 items passed, 94 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes

Keeping ``logic`` as well failed with 6,492 changes (``scan_out[0]``, ``core_rst_q``
and the like: cells whose inputs differ), since the scan chains are stitched by
placement, so the frozen table keeps the three pin items only.

*scan_en timed in the shift mode (L2).* With ``scan_en`` free in the shift
constraints, sign-off's timing of the layouts of the last sign-off timed 37,893
endpoints against 30,820 with it held, and passed at every corner. The worst shift
setup there is from ``scan_en`` to a clock gate's test enable (+7.76 ns, slow).

*Repeatable GDS.* Two builds of the base with the same DEF and netlist gave GDS
files that differed only in the dates of their library and structure records, which
the merge stamps with the time of writing. ``make final`` now ends with
``scripts/gds_dates.py``, which sets those dates to the commit time of the checkout;
the release record shows two builds at one commit with equal digests.

*Tools (L3) and the cell ceiling (L4)* changed names and documents only; the
clock-insertion check, now extracting with OpenROAD's ``extract_parasitics`` and a
SPEF file, gave the same leads and crossings as before on the strip's routed layout.

*Margin of the strip revision (L5).* The strip's worst setup path at the last
sign-off ran from ``u_engine.u_lanes.step_q[3]`` to
``g_lane[1].u_lane.sample_i_q[6]`` (+0.376 ns, slow): the one-hot step register at
(2475, 1353) um, through rebuffers to a selection gate at (2413, 1115) next to the
segment-store words, back to the sign logic at (2466, 1346) and to the lane
register at (2414, 1822). Each leg crosses the east column's stack of five
segment-store SRAMs, which only Metal5, running east and west, may cross, so every
vertical leg goes round the stack: the selection gate (``sg13g2_a22oi_1``) drove
172 fF with a 2.2 ns slew. The base's same path has the same three crossings and
read +1.54 ns, with a buffer after that gate. The strip's placed picture shows no
change of the floorplan's use in the east; lane 1's operand registers lay about
100 um further north (y = 1822 um against 1720 um).

The flow read the strip's worst path better than sign-off: the routed ECO's last
figure was +0.901 ns (base +1.080 ns) against sign-off's +0.376 ns (+0.794 ns), on
the nominal extraction rules, while sign-off's slow corner takes maximum RC. With
its setup margin of 0.05 ns the ECO never worked on that path. A trial with a
margin of 1.1 ns from the same placements (sign-off's slack check only) read:

==================================================  ============  ============
Trial                                               Base          Strip
==================================================  ============  ============
Last sign-off (ECO margin 0.05 ns)                  +0.794 ns     +0.376 ns
ECO margin 1.1 ns                                   +0.958 ns     +0.855 ns
and a soft blockage in the west-to-centre channel   +0.945 ns     +0.958 ns
and the ctrl_clk chain stopped at -0.15 ns          +0.953 ns     +1.026 ns
==================================================  ============  ============

The strip's global-route overflow of 364 tracks lay in one place, the column
channel between the west and centre columns beside the back-to-back banks
(x 1000 to 1200 um, y 800 to 1200 um), 306 tracks of it on Metal2, on the bin
store's nets (``pair_word``, ``addr_q``, ``din_q``, ``sample_word``). That stretch of
the channel held 1,859 cells in the strip's placement against 1,258 in the base's;
the mouths above and below it were already soft-blocked. A soft blockage over that
stretch brought the last overflow to 9 (strip) and 21 (base), with utilization at
47.9% and 41.9%. A second blockage over the centre-to-east channel took the base's
cells to 892,104 um2 and 42.0%, which fails the 42% limit, so only the west one
stays.

The new placement moved the crossing registers, and the routed base then read
ctrl minus core 0.129 to 0.220 ns at slow, which failed the 0.2 ns target of the
clock-insertion check; the ctrl_clk root chain had stopped at +0.018 ns on
placement estimates. On the routed and extracted layouts the mean of ctrl minus
core had risen by 0.10 ns (earlier base) and 0.16 ns (this one) from the chain's
stop, so the chain now stops at the first buffer that brings it to -0.15 ns or
above. The trial then read 0.006 to 0.092 ns (base) and -0.051 to -0.011 ns
(strip), with every SRAM lead at slow within 0.5 to 0.8 ns.

Two whole runs at 81ebb97 (before the blockage and the chain's new stop) did not
finish: with two further slack checks and two flows beside them the machine ran
out of memory at 29 minutes and the kernel ended the strip's run, and the base's
run did not finish either. Their results are not used. A run of the base at
736491c with ``--release`` and ``--record`` together was refused by the sign-off
command (a release compares its figures with the record, which a run of its own
writes); its own steps ran and the clock-insertion step showed the crossing miss
above.

Both revisions were then built from an empty build folder at 4094689 and signed off
side by side (``make signoff SIGNOFF_ARGS=--record``, then ``make signoff
FLOW_VARIANT=strip SIGNOFF_ARGS=--record`` once the base's layout was written; 69
and 62 minutes, at most 34 GB of memory for the two). The check lines are in
``runs/psch-base-signoff.txt`` and ``runs/psch-strip-signoff.txt``, and the routed
pictures in ``runs/psch-base-routed.png`` and ``runs/psch-strip-routed.png``:

==========================================  ======================  ======================
Figure                                      Base                    Strip revision
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS, 29        SIGNOFF PASS, 30
                                            passed, 5 N/A           passed, 4 N/A
Own steps                                   10 of 10                10 of 10
Setup, worst (slow, functional)             +0.953 ns               +1.026 ns
Setup, shift mode (slow)                    +7.691 ns               +8.207 ns
Hold, worst (fast)                          +0.056 ns               +0.075 ns
Timed endpoints                             37,893                  37,893
Last global-route overflow                  20                      8
Cell area, utilization                      881,120 um2, 41.9%      881,974 um2, 47.9%
Die area (goal at most 6,404,100 um2)       6,404,028 um2           5,608,047 um2
Static IR drop, VDD and VSS                 0.051%, 0.053%          0.055%, 0.061%
Power                                       50.9 mW                 51.2 mW
SRAM clock leads (slow)                     0.542 to 0.713 ns       0.528 to 0.733 ns
Crossings, ctrl minus core, worst           0.092 ns (slow)         0.051 ns (slow)
Frozen against the base                     not applicable          0 changes in ports,
                                                                    pins and pin order
==========================================  ======================  ======================

The worst setup path of both revisions now lies in the bin store (``u_bins.rd_word``
or ``u_bins.sample_word`` to ``u_bins.din_q``); the strip's margin is the base's or
better. Nothing is pending, and the size check passed at 41,458 cells. The equal
counts of timed endpoints include the 7,069 scan-enable pins and the clock gates'
test enables in the shift mode.

The release runs followed at 801b85f, which adds only the excerpt script and these
records to 4094689:
``SIGNOFF PASS psch-base: 30 passed`` and ``SIGNOFF PASS psch-strip: 31 passed``,
the record check included, with 10 of 10 own steps each and the same figures. The
release record, *Pinyon-PSCH release 1.0*, gives the verdicts, the figures of both
revisions, the digests and a second build of the base.


Release 1.1: the WARM interrupt ECO
-----------------------------------

The ECO and its figures are in the run record *WARM interrupt ECO*. Its first runs at
3cad4d3 applied ``eco/warm_irq.tcl`` to both routed revisions of release 1.0 and ran
every check of the sign-off but those that need the bench, which the bench patch did not
yet pass: all passed, the full DRC deck (862 rules) and LVS included, in 55 minutes side
by side. The ``ir`` check, which takes its activity from the workload run, failed there
on the release 1.0 bench.

The record runs at 6c93f4d (``make signoff FLOW_VARIANT=base-eco SIGNOFF_ARGS=--record``,
and ``strip-eco`` once the base's layout was in place) gave ``SIGNOFF PASS psch-base-eco:
30 passed`` and ``SIGNOFF PASS psch-strip-eco: 30 passed``, with rebuilt, levels, faults
and record not applicable, and wrote their rows of ``runs/signoff.csv``; the check lines
are in ``runs/psch-base-eco-signoff.txt`` and ``runs/psch-strip-eco-signoff.txt``. Both
rebuilt layouts of release 1.0 had the routed-netlist digest of the release 1.0 record.
The strip revision's own step ``four_state`` failed: ``make eco-four-state`` passed the
patched file list with a newline between names, which broke the simulator's command
(``build/eco/src/rtl/psch.sv: Permission denied``). It now joins them with spaces, and the
step passed in the base's run, which reached it after the fix, and on its own. Against
release 1.0, setup and hold read the same to the picosecond, the cell area grew by 225 um2
in each revision (0.03%), and the worst static drop moved by at most 0.001 mV.

The release runs followed at 91ac1da from an empty build folder:
``SIGNOFF PASS psch-base-eco: 31 passed`` and ``SIGNOFF PASS psch-strip-eco: 31
passed``, the record check included, with 12 of 12 own steps each and the figures of the
record runs. The release record, *Pinyon-PSCH release 1.1*, gives the verdicts, the
figures, the digests and the result of release 1.0's sign-off at the same commit
(``SIGNOFF PASS psch-base: 30 passed``, ``SIGNOFF PASS psch-strip: 31 passed``, 10 of 10
own steps each).


Release 1.2: the speed grade 135 MHz
------------------------------------

The grade's budget is in the plan's section *Speed grade 135 MHz*, and its runs, with
the path classes before and after, the area classes, the SRAM window and the worst
paths, are in the run record *Speed grade 135 MHz closure*. Release 1.1 re-timed at
7.40 ns failed setup by up to 0.157 ns at 14 endpoints in the base. The grade's
synthesis at 7.40 ns and its SRAM window of 0.75 to 1.2 ns closed it in two base runs
and one strip run with no RTL change: +0.259 and +0.229 ns, hold +0.049 ns, and
4,484 and 5,756 um2 under the strip's cap on cell area.

The record runs at 5814971 (``make signoff FLOW_VARIANT=fast SIGNOFF_ARGS=--record``,
then ``fast-strip``) passed every check but ``power`` and ``ir``, because the bench's
workload run gave its activity at its default period of 8.51 ns; the check lines are in
``runs/psch-fast-signoff.txt`` and ``runs/psch-fast-strip-signoff.txt``. The grade's
configuration now names the workload run with ``+period_ns=7.40`` (a96ff7b), and
``--only power,ir --record`` on the same layouts passed and recorded the power figure.
The release runs at a96ff7b then gave ``SIGNOFF PASS psch-fast: 31 passed`` and
``SIGNOFF PASS psch-fast-strip: 31 passed`` from an empty build folder, with 12 of 12
and 13 of 13 own steps and the figures of the record runs. The release record,
*Pinyon-PSCH release 1.2*, gives the verdicts, the figures and the digests.

Release 1.3: the derivative with 1024-word bin banks
----------------------------------------------------

The derivative's budget, floorplan and outline are in the plan's section *Derivative with
1024-word bin banks*, and its runs, with the area classes, the path classes, the SRAM
window and the worst paths, in the run record *Derivative with 1024-word bin banks
closure*. A provisional pass on an outline from 856,000 um2 of cells routed 816,652 um2,
and the outline was frozen at 820,652 um2. Two passes in the frozen outline closed the
SRAM clock window: a buffer at each moved SRAM clock pin, then the aim raised from 0.96 to
1.05 ns. The first release run at f4266f4 failed the frozen check (release 1.0's base, its
start, holds the 512x64, whose views were not named) and the record check (no rows yet).
With the views named, the record run at 441437a gave ``SIGNOFF PASS psch-deep: 30 passed``
with every DRC rule and wrote the rows of ``runs/signoff.csv``. The release run at
a044298 then gave ``SIGNOFF PASS psch-deep: 31 passed`` from an empty build folder, with 14 of 14
own steps and the figures of the record run. The release record,
*Pinyon-PSCH release 1.3*, gives the verdict, the figures and the digests.

Release 1.4: bin saturation flag in metal only
----------------------------------------------

The method is in the plan's section *Metal-only change: bin saturation flag*, and the
change, its taps, spares, nets and timing in the run record *Bin saturation flag in metal
only*. Partial sign-off runs on the change's layout found the sticky register unpaired in
the equivalence check, then a wrong START tap, before 47c3165. At 47c3165 the layout checks
passed with every DRC rule, and the record run of the figures' checks at 3f7856b wrote the
rows of ``runs/signoff.csv``. The bench's new run made 13 runs against the sign-off's 12,
so the SAT tests follow ``regmap`` in its run. The release run at e831791 then gave
``SIGNOFF PASS psch-deep-eco: 31 passed`` from an empty build folder, with 20 of 20 own
steps. The release record, *Pinyon-PSCH release 1.4*, gives the verdict, the figures and
the digests.

Release 1.5: power revision with clock gating
---------------------------------------------

The design is in the plan's section *Power revision with clock gating*, and the
measurements, the prediction, the passes, the power by unit and class, the enable paths
and the mutant survivors in the run record *Power recovery by clock gating*. Release 1.1
read 50.887 mW (base) and 51.221 mW (strip); gating 4,943 flops was predicted to give
27.14 and 26.99 mW. The first pass took both outlines from the synthesis's estimate and
read 26.616 and 25.757 mW, and the outlines were then frozen at its routed cell areas. A
trial of the sign-off found the ``rtl`` check stopped by the bin store's unpacked arrays
(packed since), the mutants at 76.7% without a model of the design, and the strip's feed
points written from the first outline. The record run at 2da01ce then found bank 3's SRAM
clock lead at 0.485 ns on the base's own clock check, which the SRAM lead repair on the
routed layout mended. The record runs at f23423a wrote the rows of ``runs/signoff.csv``,
and the release runs at d10ea1b gave ``SIGNOFF PASS psch-lp: 31 passed`` and ``SIGNOFF
PASS psch-lp-strip: 31 passed`` from empty build folders, with 26 of 26 own steps each and
the figures of the record runs. The release record, *Pinyon-PSCH release 1.5*, gives the
verdicts, the figures and the digests.

Three of the six mutants that survive the locked testbench on release 1.5's RTL (9, 99 and
105) had been reasoned, not proved, to change only power or state cleared before it is read.
A sequential equivalence proof of each mutated unit against the release 1.5 unit then
failed at once for mutant 9, whose change is an output of the dwell control, and a unit
test of that output kills it. Mutant 105's difference needs a full pass of reads, so the
peak search's unit test kills it with a word returned in a search's start cycle. Mutant 99
did not prove within 900 s with both sides' multipliers in the model (PDR and k-induction
on Z3, with and without lemmas, and on Yices with them). With lane 0 flattened, lanes 1 and
2 cut, lane 0's products abstracted under three assumptions and eight lemmas on lane 0's
pipeline, k-induction at depth 4 on Z3 proved it in 209 s (``make lp-mutant-proofs`` on the
files of b053814). The run record *Power recovery by clock gating*, section *Mutants*, gives
the outcomes. ``.ci/run`` on a clean clone at a869f0e, with an empty HOME, passed 32 of 32
steps in 26 minutes, the mutant proofs in 238 s (mutant 99 in 237 s) and their fault test in
9 s.

Release 1.6: compact outline
----------------------------

The floorplan is in the plan's section *Compact outline at 60% utilization*, and the
trials, passes, crossing count, congestion maps, worst paths and the comparison with
release 1.5's base in the run record *Compact outline*. The plan's floorplan as given
overflowed by 9,769 in its first global-route trial, in the gaps beside the columns,
because the placer kept cells 40 um off the macros and spread logic over the field. With
the macro halo at 0, a placement density of 0.75, hard blockages over the gaps, the gaps
shared 13/33/38/16%, the west and centre columns on the south edge, a Metal2 cut of 30%
and the east column on the router's grid, the trial had no Metal2 or Metal4 overflow. A
trial sign-off then found one SRAM output over its capacitance limit, which the routed
ECO now buffers, and the outline was frozen again at the routed cell area of the final
settings. The record run at 8ebd924 wrote the rows of ``runs/signoff.csv``.
