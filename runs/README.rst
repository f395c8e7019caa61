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
