Pinyon-PSCH runs
================

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, with ideal
clocks and placement parasitics, since no clock tree is built yet. Area is the
standard-cell area of the placed design without the macros. The records below the
table give the reports and the diagnosis.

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

Hold is not repaired before the clock tree, so the hold figures show what the tree
and repair must cover (mostly SRAM data inputs). No run has reached routing, so
there is no DRC count yet.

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
lengthened before routing. Neither has been closed, and the clock tree has not been
global-routed.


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
