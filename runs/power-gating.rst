Power recovery by clock gating
==============================

Release 1.5 takes the block's power in the sign-off's power check from 50.887 mW
(release 1.1's base) to 26.418 mW in the base outline ``lp`` and from 51.221 mW to
26.634 mW in the strip outline ``lp-strip``, against the specification's 42.0 mW, at
release 1.1's function, clocks and ports. The design is in the plan's section *Power
revision with clock gating*. The release 1.1 figures come from the sign-off's power
check on release 1.1's layouts rebuilt in this build folder with the record's digests
(``make lp-measure-runs``), and the release 1.5 figures from the record runs of both
release runs at d10ea1b, which equal those of the record runs at f23423a (``signoff run ...
--record --only bench,placement,slack,power,size,routing,constrained,exceptions``). The
release record is *Pinyon-PSCH release 1.5*.

Where release 1.1's power goes
------------------------------

``lp/power_table.py`` sorts the sign-off's ``power/instances.tsv`` of the routed release 1.1
base by unit and by class (``make lp-power-table``). Flops, gates and SRAMs count to the
unit that their names give. A logic cell counts to the units of the flops, gates, SRAMs and
outputs that its output cone reaches, shared by how many of them each unit has, and a
clock-tree repeater counts to the units of the clock pins below it, through the gates. The
class columns hold internal and switching power, and leakage is apart.

====================  =====  ==========  ======  ===========  =====  =====  =======  ======
Unit (mW)             Flops  Clock tree  Flops   Clock gates  Logic  SRAMs  Leakage  Total
====================  =====  ==========  ======  ===========  =====  =====  =======  ======
``u_input``           318    0.728       1.328   0.000        0.059  0.000  0.000    2.116
``u_dwell``           14     0.028       0.069   0.000        0.000  0.000  0.000    0.098
``u_first``           602    1.393       2.532   0.000        0.204  0.000  0.001    4.131
``u_segment``         299    0.781       1.309   0.000        0.197  1.129  0.001    3.417
``u_lanes``           2042   3.108       7.931   0.011        4.657  0.000  0.004    15.710
``u_energy``          173    0.501       0.818   0.000        0.137  0.000  0.000    1.456
``u_engine`` (rest)   84     0.209       0.379   0.000        0.015  0.000  0.000    0.602
``u_bins``            1535   2.738       4.853   0.004        0.213  0.097  0.006    7.911
``u_peak``            503    0.788       1.592   0.000        0.122  0.000  0.001    2.502
``u_report``          255    0.690       1.275   0.000        0.000  0.000  0.000    1.965
``u_regs``            917    1.984       4.621   0.000        0.000  0.000  0.001    6.606
``u_axil``            103    0.169       0.251   0.000        0.000  0.000  0.000    0.420
``u_thru``            224    0.496       2.384   0.000        1.061  0.000  0.000    3.940
``psch`` registers    2      0.005       0.008   0.000        0.000  0.000  0.000    0.013
Total                 7071   13.616      29.351  0.015        6.665  1.225  0.015    50.887
====================  =====  ==========  ======  ===========  =====  =====  =======  ======

The flops take 58% and their clock tree 27%. A flop on the free clock whose data does not
change reads about 5.0 uW (the rotation table, the report queue), and one that shifts once
a sample 4.0 to 4.2 uW, so the clock edge, not the data, sets a flop's power. The through
bus reads 10.6 uW a flop, because the testbench drives ``thru_in`` with new data in every
cycle.

``lp/load_rates.py`` runs the locked testbench's workload run in the simulator with a
monitor bound into ``psch``, generated from ``lp/groups.tsv``, that counts for each
register group the cycles in which any of its flops changes (``make lp-load-rates``). The
run has 358,972 ``core_clk`` cycles, in which release 1.0's lane gates are open 47.1% of
the time and the bin gate 65.6%.

===============================================  =====  =========  ==========
Group                                            Flops  Load rate  Gated
===============================================  =====  =========  ==========
Rotation table, settings, ``ack_rdata``,         858    under      yes
``noise_sum_q`` (``u_regs``)                            0.0001
Delay lines (``u_first``)                        496    0.0858     yes
Sample store, frame, position (``u_input``)      274    0.0858     yes
Warm-up count (``u_input``)                      10     0.0014     yes
Tags (``u_engine``)                              60     0.043,     yes
                                                        0.086
Segment word, current partial (``u_segment``)    288    0.0856     yes
Lane sums ``pair_q``, C_h (``u_lanes``)          624    0.0428     yes
Energy ``held_q``, word (``u_energy``)           112    0.128,     yes
                                                        0.043
Bin store sample, ``din_q`` (``u_bins``)         399    0.0428     yes
Bin store ``addr_q`` (``u_bins``)                45     0.1997     yes
Capture, pair word, ``rd_word`` (``u_bins``)     1024   0.1854     yes
Search ``s1``, positions (``u_peak``)            88     0.1569     yes
Search ``best``, ``noise_sum``, ``product``,     377    under      yes
``best_scaled``, peak list (``u_peak``)                 0.043
Report queue (``u_report``)                      248    0.00003    yes
Bridge ``read_addr``, ``s_axil_rdata``           42     0.00006    yes
Squarer inputs (``u_energy``)                    51     0.2566     no, no
                                                                   enable
Lane operands, products, rails, accumulators     1383   0.4707     no
Crossing capture (``u_regs``)                    43     0.0001     no, crossing
Bridge request registers (``u_axil``)            42     0.0003     no, crossing
===============================================  =====  =========  ==========

The bin store's and the search's rates count all cycles, and their flops are clocked only
while the bin gate is open. The squarer's inputs load in every cycle in release 1.1 and
have no enable, so a gate would change their values in cycles where release 1.1 loads them.

Prediction and choice
---------------------

``lp/predict.py`` scales each gated flop, and each tree repeater whose sinks are all gated,
by the group's load rate over the rate its clock runs at now, removes the hold
multiplexers and adds the gates at the typical Liberty's figures (``make lp-predict``).
Every group in the table marked gated saves 23.75 mW in the base and 24.23 mW in the
strip, which predicts 27.14 mW and 26.99 mW. The strip's prediction lies 15 mW under the
goal, far more than the 2 mW that the plan asks, so every group with one enable and a
rate under 0.2 was gated, with no second or third attempt needed. The rotation table
alone is 5.1 mW of the saving.

The change
----------

The RTL has 128 new gates in front of 4,943 flops (the plan's gate table). Synthesis against
the flow's Liberty gives 30,975 cells and 2,334,382 um2 with the macros, against 41,460 cells
and 2,420,673 um2 for release 1.1's sources synthesized the same way. Registers with an
enable fall from 5,693 to 1,576, so 4,117 hold multiplexers went, and the standard-cell
area falls by 12.9% (667,203 to 580,912 um2). The 1,576 left are registers that keep a
finer selection behind their gate (the table's and the settings' bytes, ``queue[7]``) and
registers that were not gated. All 132 gates, release 1.0's four
included, are kept.

Outline passes
--------------

=====  ==================================  ============  ==========  ========  =============
Pass   Cell area for S (um2)               S lp / strip  Power (mW)  Setup     Routed cells
                                           (um)                       (ns)      (um2)
=====  ==================================  ============  ==========  ========  =============
1      824,537, the synthesis's estimate   45.36 /       26.616 /    +1.035 /  804,460 /
       for both                            287.28        25.757      +0.947    799,586
2      804,460 and 799,586, frozen         60.48 /       26.420 /    +0.945 /  802,600 /
                                           306.18        26.628      +0.992    800,214
3      as pass 2, with the SRAM lead       60.48 /       26.418 /    +0.954 /  802,270 /
       repair                              306.18        26.634      +0.992    800,499
=====  ==================================  ============  ==========  ========  =============

Pass 1's figures come from ``--only power,slack`` runs on its layouts, made on the
working tree before the RTL's commit d51e5fb, and pass 2's and 3's from record runs at
2da01ce and f23423a, after the bin store fix below. Pass 3 is the release. The base reads
41.90% (window 41.5 to 42.0%) and the strip 48.00%, 48.11% with one row more, so the
strip is the largest.

Found and fixed on the way
--------------------------

- The sign-off's ``rtl`` check stopped on a memory that maps onto no flops. The bin store's
  ``capture``, ``addr_q``, ``din_q`` and ``pair_word`` were unpacked arrays, which the
  reader takes as memories, and each word now had a write clock of its own. They are packed
  arrays now. With the fix the ``rtl`` check passes, and the mutation check could model the
  design again. On the first trial it could not, caught 23 of 30 mutants (76.7%) and set
  none aside. After the fix it set aside three by its rule and redrew them (below).
- The strip's feed points were written from pass 1's outline, and the IR-drop check found
  the row at 307.18 um on no wire of the pass 2 layout. They were written again, and the
  own step ``feed_points`` now compares the committed points with the routed DEF.
- In ``lp-strip`` the grid builder ends the TopMetal1 straps 0.41 um short of the north
  edge. The pin comparison holds a strap's north end within 1 um of release 1.0's.
- In pass 2 the base's own clock check found bank 3's SRAM clock 0.485 ns ahead of its
  channel registers, under the window's 0.5 ns. Routing had moved the bin banks' leads by
  -0.10 to +0.11 ns from the tree's reading, because their capture registers sit behind
  two gates. The ECO on the routed layout now reads each lead on extracted wires and takes
  one delay buffer off a clock within 0.05 ns of the low end (bank 3, to +0.616 ns) or adds
  one within 0.05 ns of the high end (bank 0 at +0.787 ns, to +0.655 ns, and bank 6 of the
  strip at +0.750 ns).
- The testbench runs about 2.6 times slower on the gated RTL (the workload run 4.5 s against
  1.7 s), so the mutation check took 664 s and CI runs the revision's bench without mutants.

Power after the change
----------------------

``lp/power_table.py --compare`` sets release 1.1 against release 1.5 (``make
lp-power-compare``):

====================  ========  ========  ==========  ========  ========  ==========
Unit (mW)             1.1 base  ``lp``    Difference  1.1       ``lp-     Difference
                                                      strip     strip``
====================  ========  ========  ==========  ========  ========  ==========
``u_input``           2.116     0.534     -1.582      2.062     0.526     -1.536
``u_dwell``           0.098     0.107     +0.009      0.103     0.110     +0.008
``u_first``           4.131     1.441     -2.689      4.199     1.426     -2.773
``u_segment``         3.417     1.918     -1.498      3.454     2.141     -1.314
``u_lanes``           15.710    13.096    -2.615      15.777    12.809    -2.967
``u_energy``          1.456     0.948     -0.508      1.544     0.873     -0.670
``u_engine`` (rest)   0.602     0.291     -0.312      0.604     0.315     -0.289
``u_bins``            7.911     2.266     -5.645      8.017     2.302     -5.715
``u_peak``            2.502     0.690     -1.813      2.476     0.827     -1.649
``u_report``          1.965     0.185     -1.780      1.979     0.171     -1.808
``u_regs``            6.606     0.756     -5.850      6.723     0.811     -5.912
``u_axil``            0.420     0.326     -0.094      0.410     0.343     -0.067
``u_thru``            3.940     3.847     -0.093      3.861     3.965     +0.104
``psch`` registers    0.013     0.014     +0.001      0.012     0.014     +0.002
Total                 50.887    26.418    -24.469     51.221    26.634    -24.587
====================  ========  ========  ==========  ========  ========  ==========

=============  ========  ========  ==========  ========  ========  ==========
Class (mW)     1.1 base  ``lp``    Difference  1.1       ``lp-     Difference
                                               strip     strip``
=============  ========  ========  ==========  ========  ========  ==========
Clock tree     13.616    6.481     -7.135      14.023    6.853     -7.170
Flops          29.351    11.862    -17.489     29.281    11.834    -17.446
Clock gates    0.015     0.247     +0.232      0.015     0.249     +0.234
Logic          6.665     6.589     -0.077      6.662     6.455     -0.207
SRAMs          1.225     1.225     0.000       1.226     1.229     +0.003
Leakage        0.015     0.014     -0.001      0.015     0.014     -0.001
Total          50.887    26.418    -24.469     51.221    26.634    -24.587
=============  ========  ========  ==========  ========  ========  ==========

The saving is 0.7 mW over the prediction's in the base. The flops fell by 17.5 mW and their
tree by 7.1 mW, the gates cost 0.25 mW, and the logic is almost unchanged, because the
removed multiplexers switched little. What is left is mostly the lanes (13.1 mW, whose
gates are open through every dwell) and the through bus (3.8 mW).

Paths
-----

The worst setup paths at slow are of release 1.1's kinds: in the base a lane sum into
``u_lanes.pair_q[51]`` at +0.954 ns, now behind a ``pair_q`` gate, and ``u_bins.rd_word[32]``
to ``u_peak.s1_e[6]`` at +0.979 ns, behind the search's ``s1`` gate, against +0.953 ns for
release 1.1's base. Hold is +0.079 ns at fast, into the segment store's SRAM (release 1.1
+0.056 ns). ``make lp-enable-paths`` times every gate's enable at slow on the release run's
layout:

=================================================  ==========  ========================
Gate (base)                                        Slack (ns)  Start
=================================================  ==========  ========================
``u_engine.u_lanes.g_lane[0].u_lane.u_gate``       +1.610      ``u_lanes.step_q[7]``
(release 1.0's)
``u_report.g_queue[3].u_queue_gate``               +1.802      ``pk_ready``
``u_report.g_queue[0].u_queue_gate``               +1.813      ``pk_ready``
``u_bins.g_pair[4].u_addr_gate``                   +1.956      ``u_bins.rmw_pipe[4]``
``u_bins.g_pair[4].u_din_gate``                    +2.152      ``u_bins.rmw_pipe[4]``
=================================================  ==========  ========================

The report queue's gates take the enable from ``pk_ready`` (input delay 4.3 ns), the
latest of the new enables, and keep 1.8 ns. The SRAM clock leads stay in release 1.0's
window and the ``ctrl_clk`` tree within 0.2 ns of the ``core_clk`` tree at the crossing
(own step ``clock_insertion``, figures in the release record).

Mutants
-------

The sign-off's mutation check in the release runs caught 27 of 30 mutants (90%) and 17 of
20 in control logic (85%), against bars of 85% and 70%. It proved three equivalent (1 and
18, and 101 in control) and set three aside by its rule as changes of idle SRAM pins or an
open gate's enable (8, 15, and 95 in control), redrawing each. Six survived:

=====  ======================================================  ================================
No.    Mutation                                                Why the locked testbench misses it
=====  ======================================================  ================================
0      ``sample_pos[12]`` stuck at 0 in pair 0's write         Pair 0's address register also
       decode (``psch_bin_store``)                             loads on writes to pair 4. It
                                                               matters only when a search read
                                                               and a bin write meet in one
                                                               cycle, which the dwell control
                                                               never lets happen. The bin
                                                               store's unit test makes them meet.
9      ``state_armed`` inverted in ``bin_active``              The bin gate opens while idle and
       (``psch_dwell_control``)                                reporting and closes while armed,
                                                               where no bin access is in flight
                                                               and each access opens it anyway.
                                                               The dwell control's own output
                                                               changes, and its unit test checks
                                                               ``bin_active`` in every state.
20     ``ctrl_rst_q`` stuck at 0 (``psch_registers``)          The core takes a toggle edge in a
                                                               ctrl reset as a request. The
                                                               register block's unit test makes
                                                               that edge with a write pending.
92     ``ar_grant`` stuck at 0 in ``s_axil_wready``            WREADY rises in the cycle a read
       (``psch_axil_bridge``)                                  is taken, which the testbench's
                                                               master never offers together. The
                                                               bridge's unit test does.
99     lane ``op_valid`` stuck at 1 (``psch_lanes``)           The lane adds zero terms outside its
                                                               operations, so only power changes.
                                                               Proved equal at the lanes' ports.
105    ``take`` stuck at 1 in the ``taken`` logic              A last, failed check marks a peak
       (``psch_peak_search``)                                  taken as the search ends. The next
                                                               start clears the mark, but the
                                                               candidate stage reads it at that
                                                               same edge, so a word returned in
                                                               the start cycle is judged against
                                                               a stale peak. The bin store never
                                                               returns one then. The peak
                                                               search's unit test does.
=====  ======================================================  ================================

No survivor lies on a line that the revision changed. Mutants 9, 99 and 105 were at first
reasoned to change only power or state that is cleared before it is read. That reasoning was
put to a sequential equivalence proof of each mutated unit against the release 1.5 unit
(``make lp-mutant-proofs``, described in *Unit equivalence of the power revision*, section
*Mutant proofs*), and unit tests now kill five of the six survivors, each test on the
revision's RTL and on its mutant (``make lp-unit-tests`` and ``make lp-unit-mutants``). The
proofs' figures below come from ``make lp-mutant-proofs`` on the files of b053814:

=======  ======================  ===============================  ================================
Mutant   Unit                    Proof (engine, time)             Outcome
=======  ======================  ===============================  ================================
0        ``psch_bin_store``      not run                          killed by ``psch_bin_store_tb``
9        ``psch_dwell_control``  fails in step 0, ``bin_active``  killed by
                                 differs in IDLE (PDR, 1 s)       ``psch_dwell_control_tb``
20       ``psch_registers``      not run                          killed by ``psch_registers_tb``
92       ``psch_axil_bridge``    fails after one edge at          killed by ``psch_axil_bridge_tb``
                                 ``s_axil_wready`` (PDR, 1 s)
99       ``psch_lanes``          passes (k-induction at depth 4   equivalent at the lanes' ports
                                 on Z3, 209 s)
105      ``psch_peak_search``    not run                          killed by ``psch_peak_search_tb``
=======  ======================  ===============================  ================================

Mutant 9 changes an output of the dwell control, so its proof fails in the first step, and
that counterexample became the dwell control's unit test, which checks ``bin_active`` in
every state against the plan's rule (open from START until the search ends). At the
block's ports the mutant changes only when the bin clock runs, which the reasoning above
still holds but no proof covers. Mutant 92's proof is the one that is seen to fail on a
mutant that changes a port.

Mutant 105's reasoning was wrong at the unit's ports, because the stale mark is read once
more, at the start edge. Its difference needs a full pass of 5,120 reads after that start,
beyond a bounded proof, so no proof was run. The peak search's unit test runs a search that
takes its first peak at position 0, one that takes none, and one with a word on the read
port in the start cycle, which the release 1.5 unit reports as the first peak and the
mutant drops.

Mutant 99 is equivalent. The proof holds the lanes' outputs, the inputs of the two cut lanes,
lane 0's accumulators and every other register equal in every step, from any common start
state. It rests on three assumptions about lane 0's products (equal operands give equal
products, zero samples give zero products), because no solver proved the two sides'
multipliers equal within 900 s.

Pictures
--------

.. image:: psch-lp-placed.png

.. image:: psch-lp-routed.png

.. image:: psch-lp-strip-placed.png

.. image:: psch-lp-strip-routed.png

The placed pictures show the cells and the macro field, the routed ones Metal2 to Metal5
and the TopMetal1 straps. The strip's south edge lies 34 um under the lowest macros.

What was not checked
--------------------

The load rates count value changes in RTL simulation, so they are lower bounds of the
gates' enable rates. The gates' own rates on the revision's RTL are in the plan's table.
The power check counts no glitches, as the sign-off notes. The unit equivalence of each
changed unit against release 1.1 is listed in the release record with the engine and time
of each unit.
