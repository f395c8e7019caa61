Pinyon-PSCH release 1.7
=======================

Release 1.7 lays out every revision of releases 1.1 to 1.6 anew, from RTL that closes the
AXI4-Lite ready outputs at the first ``ctrl_clk`` edge of a core reset and starts a dwell
only on a sample written after the warm-up, with the crossing check taking every register
pair between the two clocks. The revisions keep their names, functions, outlines and pins.
Releases 1.1 and 1.4 are no longer an ECO and a metal-only change on an earlier layout:
each is synthesized and laid out from its own RTL. The run record *Bridge across a core
reset, dwell start after a drop and the crossing pairs* gives the causes, the tests and the
trials.

Release runs
------------

The record check compares each run's figures with ``runs/signoff.csv``, whose rows record
runs (``--record --only bench,placement,slack,power,size,routing,constrained,exceptions``)
wrote on each revision's layout before the release runs. Each revision was then built from
the RTL and signed off with the release bars, with the lock beside the checkout::

    make signoff FLOW_VARIANT=REVISION SIGNOFF_ARGS="--release -j 4"

Five build folders, empty at the start, ran side by side on the 15 cores, each with the
revisions of one row below in turn, so a later revision of a row reused the layouts that
it freezes against from the earlier one. The commits differ only in the rows of
``runs/signoff.csv``.

Verdict
-------

==============  =======  ===========================  =========  =========================================================  ========
Revision        Commit   Verdict                      Own steps  Own steps that fail                                        Sign-off
==============  =======  ===========================  =========  =========================================================  ========
``base-eco``    1a70d1b  ``SIGNOFF PASS``, 31 passed  9 of 11    ``floorplan``, ``handoff``                                 71 min
``strip-eco``   1a70d1b  ``SIGNOFF PASS``, 31 passed  9 of 11    ``clock_insertion``, ``handoff``                           73 min
``fast``        1504e8b  ``SIGNOFF PASS``, 31 passed  9 of 11    ``floorplan``, ``handoff``                                 78 min
``fast-strip``  5b7b622  ``SIGNOFF PASS``, 31 passed  12 of 14   ``handoff``, ``pins_grade_base``                           72 min
``deep``        1a70d1b  ``SIGNOFF PASS``, 31 passed  11 of 13   ``floorplan``, ``handoff``                                 67 min
``deep-eco``    1a70d1b  ``SIGNOFF PASS``, 31 passed  14 of 14   none                                                       76 min
``lp``          1a70d1b  ``SIGNOFF PASS``, 31 passed  19 of 20   ``clock_insertion``                                        66 min
``lp-strip``    1504e8b  ``SIGNOFF PASS``, 31 passed  19 of 21   ``floorplan``, ``clock_insertion``                         65 min
``compact``     1a70d1b  ``SIGNOFF PASS``, 31 passed  18 of 22   ``floorplan``, ``pins``, ``clock_insertion``, ``handoff``  66 min
==============  =======  ===========================  =========  =========================================================  ========

Every run gave ``SIGNOFF PASS`` with 31 checks passed and rebuilt, levels and faults not
applicable. Nothing was pending in the sign-off. The frozen check found 0 changes in the
ports, pins, pin order and, where frozen, outline of every revision against its reference
layout of the same build. The sign-off took 65 to 78 minutes a revision, with five
runs and CI sharing the machine. The own steps that fail are listed in section *Own
checks*.

Figures
-------

Setup is the worst of every mode and corner in the functional mode (period 8.51 ns, or
7.40 ns in ``fast`` and ``fast-strip``), shift the worst setup in the shift mode (20 ns),
hold the worst at the fast corner, and utilization that of cells and macros in the core,
as the own floorplan check counts it. Power is the sign-off's power check on the locked
workload at the typical corner.

==============  ======  ======  ======  =========  ===========  ======  ==========  ==============  ========
Revision        Setup   Shift   Hold    Die (um2)  Cells (um2)  Util.   Power (mW)  IR VDD, VSS     Wire (m)
==============  ======  ======  ======  =========  ===========  ======  ==========  ==============  ========
``base-eco``    +0.944  +7.039  +0.063  6,404,028  892,159      42.05%  52.353      0.056%, 0.055%  3.907
``strip-eco``   +1.013  +7.119  +0.051  5,608,047  884,409      47.96%  51.316      0.086%, 0.079%  3.872
``fast``        +0.224  +7.816  +0.077  6,404,028  891,108      42.03%  60.780      0.086%, 0.069%  3.866
``fast-strip``  +0.433  +8.551  +0.084  5,608,047  880,862      47.89%  59.252      0.081%, 0.081%  3.695
``deep``        +0.760  +7.980  +0.073  5,813,323  827,297      42.05%  49.969      0.057%, 0.044%  3.338
``deep-eco``    +0.751  +7.486  +0.083  5,813,323  824,128      41.99%  49.944      0.050%, 0.049%  3.357
``lp``          +0.906  +8.165  +0.079  6,211,063  795,301      41.78%  25.764      0.050%, 0.100%  3.591
``lp-strip``    +0.950  +8.072  +0.069  5,427,143  803,460      48.05%  26.286      0.043%, 0.046%  3.581
``compact``     +0.998  +7.669  +0.068  4,371,479  814,682      60.03%  25.160      0.047%, 0.045%  3.369
==============  ======  ======  ======  =========  ===========  ======  ==========  ==============  ========

Every revision takes 11 cycles a sample, and its DRC run of the kit's main deck (590
rules) found 0 markers, with LVS clean and the SRAMs the kit's black boxes. The extra
rules, 862 in all, were not run on these layouts.

Crossings and clock trees
-------------------------

``make clock-insertion`` on each extracted layout (own step ``clock_insertion``). The
pairs are the launch and capture registers of every timing path between the clocks, core
to ctrl and ctrl to core, and a difference is ctrl minus core arrival.

==============  =====  ==========================================  =============  ==============  ==============  ================
Revision        Pairs  Worst at slow (core to ctrl, ctrl to core)  Worst at fast  core_clk, slow  ctrl_clk, slow  SRAM leads, slow
==============  =====  ==========================================  =============  ==============  ==============  ================
``base-eco``    98+45  0.075, 0.088                                0.035, 0.041   3.330 to 3.592  3.473 to 3.481  0.528 to 0.782
``strip-eco``   98+45  0.049, 0.053                                0.027, 0.028   3.201 to 3.487  3.346 to 3.349  0.539 to 0.810
``fast``        98+45  0.078, 0.080                                0.029, 0.021   3.378 to 3.763  3.474 to 3.485  0.781 to 1.084
``fast-strip``  98+45  0.083, 0.076                                0.051, 0.051   3.103 to 3.488  3.274 to 3.283  0.828 to 1.108
``deep``        98+45  0.026, 0.029                                0.035, 0.035   2.945 to 3.316  3.100 to 3.105  0.869 to 1.043
``deep-eco``    98+45  0.081, 0.078                                0.039, 0.041   2.985 to 3.253  3.118 to 3.128  0.926 to 1.068
``lp``          99+45  0.319, 0.192                                0.139, 0.074   2.210 to 2.538  2.471 to 2.492  0.562 to 0.746
``lp-strip``    99+45  0.441, 0.119                                0.198, 0.043   2.705 to 2.984  2.816 to 2.838  0.542 to 0.726
``compact``     99+45  0.476, 0.104                                0.214, 0.057   2.011 to 2.434  2.145 to 2.159  0.593 to 0.749
==============  =====  ==========================================  =============  ==============  ==============  ================

Every flop pair lies within 0.2 ns at both corners. In ``lp``, ``lp-strip`` and
``compact`` the worst core-to-ctrl pair is ``core_rst_q`` to the enable latch of the
bridge's read-data clock gate (``u_axil.u_rdata_gate.u_cell/CLK``), which the gate's own
delay and subtree put ahead of the 32 flops below it. Its enable path loses that time
from its setup budget only, and the sign-off times it.

Own checks
----------

The own steps that fail, from the runs' logs:

- ``floorplan``: utilization over the target in ``base-eco`` (42.05% against 42%, 3,132
  um2 of cells over), ``fast`` (42.03%, 2,081 um2), ``deep`` (42.05% against its window's
  42.0%, 2,833 um2), ``lp-strip`` (48.05% against 48%, 2,876 um2) and ``compact``
  (60.03% against its window's 60.0%, 1,451 um2). ``base-eco`` and ``fast`` also fail the
  item that fits their cells into the strip outline (48.1%), which ``strip-eco`` and
  ``fast-strip`` meet on their own layouts.
- ``handoff``, ``pins`` and ``pins_grade_base``: the pin comparison of ``check_outline.py`` also
  judges the utilization of both layouts that it compares. Release 1.0's base, the
  reference of the frozen pins, reads 42.2% from the changed RTL (901,630 um2 of cells),
  and ``fast`` 42.03%. Every pin item passed: the 409 signal pins keep their position,
  shape, layer and order, and in ``compact`` their edge, layer, shape and order at the
  outline's offsets.
- ``clock_insertion``: the gate's enable latch in ``lp``, ``lp-strip`` and ``compact``
  (section *Crossings and clock trees*), and in ``strip-eco`` two SRAM clock leads of
  0.810 ns (``u_bins.g_bank[5]``) and 0.801 ns (``u_engine.u_segment.g_bank[2]``) at slow
  against the plan's 0.8 ns. The routed repair of the leads (``PSCH_SRAM_LEAD_ECO``) is
  enabled for the power revision's outlines only.

The hand-off views of every revision were written and checked (``handoff: PASS, 16
files``) before the pin comparison. The cause of the utilization misses is in the run
record, section *Cell area*: the new layouts carry more repair than the earlier releases
at nearly the same synthesized size. The misses stand in ``signoff/pending``. The scan
flush, the four-state reset simulation, TopMetal2 spacing, the spare census and bin-store
test of the derivatives, the feed points, gate tree, unit equivalence, unit tests and
power table of the power revisions, and the SRAM clearance of the compact outline passed
in every run that has them.

Mutants and coverage
--------------------

==============  ============  ========  =======  ========  ==========  ========  =========  ==================
Revision        Mutants, all  Control   Lines    Branches  Scan flops  Overflow  Endpoints  Cells at synthesis
==============  ============  ========  =======  ========  ==========  ========  =========  ==================
``base-eco``    26 of 30      15 of 20  99.398%  98.983%   7080        30        37,948     41,261
``strip-eco``   26 of 30      15 of 20  99.398%  98.983%   7080        308       37,948     41,261
``fast``        26 of 30      15 of 20  99.398%  98.983%   7080        23        37,948     41,059
``fast-strip``  26 of 30      15 of 20  99.398%  98.983%   7080        7         37,948     41,059
``deep``        26 of 30      15 of 20  99.392%  98.962%   6740        3         35,498     38,996
``deep-eco``    27 of 30      15 of 20  99.398%  98.969%   6742        1         35,508     39,151
``lp``          27 of 30      17 of 20  99.395%  98.755%   7080        115       38,330     30,992
``lp-strip``    27 of 30      17 of 20  99.395%  98.755%   7080        8         38,330     30,992
``compact``     27 of 30      17 of 20  99.395%  98.755%   7080        13        38,330     30,992
==============  ============  ========  =======  ========  ==========  ========  =========  ==================

The survivors of the sign-off's draw on each revision's RTL (numbers of that draw):

- u_bins.sample_pos[12] stuck at 0 in 'sample_pos[12:10] == 3'(p)', in the logic of u_bins.g_pair[0].write_hit (0 in ``base-eco``, 0 in ``strip-eco``, 0 in ``fast``, 0 in ``fast-strip``, 0 in ``lp``, 0 in ``lp-strip``, 0 in ``compact``)
- u_dwell.state_armed inverted in 'state_armed | state_running', in the logic of u_bins.bin_active (10 in ``base-eco``, 10 in ``strip-eco``, 10 in ``fast``, 10 in ``fast-strip``, 10 in ``deep``, 10 in ``deep-eco``, 9 in ``lp``, 9 in ``lp-strip``, 9 in ``compact``)
- u_engine.u_lanes.g_lane[0].u_lane.u_gate.test_enable inverted at pin SCE of u_engine.u_lanes.g_lane[2].u_lane.u_gate.u_cell (16 in ``base-eco``, 16 in ``strip-eco``, 16 in ``fast``, 16 in ``fast-strip``, 16 in ``deep``)
- u_regs.ctrl_rst_q stuck at 0 (20 in ``base-eco``, 20 in ``strip-eco``, 20 in ``fast``, 20 in ``fast-strip``, 20 in ``deep``, 20 in ``deep-eco``, 20 in ``lp``, 20 in ``lp-strip``, 20 in ``compact``)
- u_axil.ar_grant stuck at 0 in '!ar_grant', in the logic of u_axil.s_axil_wready (93 in ``base-eco``, 93 in ``strip-eco``, 93 in ``fast``, 93 in ``fast-strip``, 93 in ``deep``, 93 in ``deep-eco``, 93 in ``lp``, 93 in ``lp-strip``, 93 in ``compact``)
- u_engine.u_lanes.g_lane[0].u_lane.op_valid stuck at 1 (98 in ``base-eco``, 98 in ``strip-eco``, 98 in ``fast``, 98 in ``fast-strip``, 97 in ``deep``, 97 in ``deep-eco``, 100 in ``lp``, 100 in ``lp-strip``, 100 in ``compact``)
- u_peak.take stuck at 1 as the condition of 'if (take) begin', in the logic of u_peak.taken (104 in ``base-eco``, 104 in ``strip-eco``, 104 in ``fast``, 104 in ``fast-strip``, 102 in ``deep``, 102 in ``deep-eco``, 106 in ``lp``, 106 in ``lp-strip``, 106 in ``compact``)
- u_bins.energy_valid inverted as the condition of 'if (energy_valid) begin', in the logic of u_bins.sample_word (109 in ``base-eco``, 109 in ``strip-eco``, 109 in ``fast``, 109 in ``fast-strip``, 108 in ``deep``, 108 in ``deep-eco``)
- u_engine.u_lanes.g_lane[0].u_lane.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_bins.read_pipe (110 in ``base-eco``, 110 in ``strip-eco``, 110 in ``fast``, 110 in ``fast-strip``, 109 in ``deep``, 109 in ``deep-eco``)
- bit 0 of a constant inverted in 'addr_q[b] <= sample_pos[9:0];', in the logic of u_bins.addr_q (9 in ``deep``, 9 in ``deep-eco``)

Six of them are the statements of release 1.5's six survivors, whose unit tests and proof
(*Power recovery by clock gating*, section *Mutants*) ran on the power revision's units
only. The others have no unit test of their own: a lane gate's test enable at SCE, which
acts in scan mode only, ``energy_valid`` in the bin store's sample word and a lane reset
in its read pipe (the revisions without the power revision's gates), and in the
derivatives the low bit of the 1024-word banks' address.

Digests
-------

SHA-256 of the files that the release runs wrote, with the layout flow on 8 threads. The
routed netlists and DEFs of every revision equal those of the record runs' layouts in
other build folders and checkouts.

==============  =================  =================  =================
Revision        ``6_final.v``      ``6_final.def``    ``psch.gds``     
==============  =================  =================  =================
``base-eco``    1896342bd68d0de6…  eff6f19304933796…  a8b4cb3d26832e4b…
``strip-eco``   4286f214edfee726…  fff6900726bd8767…  8269cfdc18db7bb7…
``fast``        87dac881a5ae64bd…  37391567a2e439e2…  c8379ae9054294ea…
``fast-strip``  895e7d0e216dfd1a…  4b56a3af5d529c0d…  c24ce845d6dd971b…
``deep``        27a1c31a458736a9…  004d64f79778db3e…  483d8d13e1289305…
``deep-eco``    fac789848debf92f…  f344783e89d8c1b7…  aa8a58a6ffe9b675…
``lp``          b7bdb05e2913cac5…  044d4e6c33f331b0…  71f5f8915d17b278…
``lp-strip``    49d53b61113d8eea…  db77b8b8232be0e4…  4cf6393c3285b6c5…
``compact``     e0e24be9cbf0ce61…  757aef28e7a7d17f…  01a8e0356718b528…
==============  =================  =================  =================

Earlier releases
----------------

The RTL of every release changed, so the checkout no longer rebuilds the layouts of
releases 1.0 to 1.6. Each rebuilds at its own commit, and the layout ECO of release 1.1
and the metal-only change of release 1.4, with their digests and used-spare list in
``eco/``, run at commit 3baabe0, the last one at which they are part of the build.

CI
--

``.ci/run`` on a clean clone at fd5ea85, with an empty HOME and an empty build folder,
passed 32 of 32 steps in 49 minutes, while the release runs of ``fast`` and ``compact``
shared the machine. The new step ``directed_tests`` took 31 s. The run before it, at
abe868a, failed that step alone: the sources that make writes for releases 1.1 to 1.5
list their files from the checkout's root, which the target then read from each
description's folder (fixed at fd5ea85). The commits after fd5ea85 change documents and
run records only.
