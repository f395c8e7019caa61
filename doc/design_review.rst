Pinyon-PSCH design review
=========================

The plan was read against the requirements before design work began, by reads that
each hunted one kind of failure: ordinary operation; limits, errors and mode changes;
and the area, pin, timing, routing, clock and power budgets. A second read of the
plan added cases S1 to S4, a review of the layout of both revisions added L1 to L5,
a reproduction of release 1.0 and a review of the change of release 1.1 added E1 to E5,
a review of the targets of the 135 MHz speed grade added G1 to G3 and E6, a
review of release 1.2 added E7 and E8, a review of the derivative's budgets added
D1 to D5, a review of the plan of release 1.4's metal-only change added M1 to M3, a
review of the plan of release 1.5's power revision added P1 to P4, and a review of the
plan of release 1.6's compact outline added C1 to C3, and a review of the bridge across
a core reset, the warm-up after a drop and the crossing check added V1 to V4. Each row gives the
failing case, its severity, the fix in the specification, and the test or run that
covers it. Testbench runs are named by their ``+test`` argument, and flow runs by their
record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - After one START the ctrl start toggle and the core's copy are both 1. A ctrl
       reset alone clears the toggle, and the core sees a change and runs a dwell
       nobody asked for. A core reset alone after an odd number of dwells fakes DONE
       and ``irq`` the same way.
     - A toggle receiver loads the sender's value while either domain's registered
       reset is asserted.
     - ``reset_ctrl`` (no dwell after a ctrl reset alone), ``reset_core``,
       ``reset_both``
   * - R2
     - high
     - A ctrl reset alone in the middle of a dwell returns DWELL_LEN, FA, the shift
       and the table to reset values while the core keeps reading them.
     - Settings, table and status live in the core domain; the ctrl domain holds only
       the bridge and ``irq``.
     - ``reset_ctrl`` (the dwell's reports match the model)
   * - R3
     - high
     - A 12-bit table entry with 2048 = 1.0 cannot hold cos 0. Written as 0x800 it
       reads -1.0 and one segment is subtracted.
     - The largest entry is 2047; software and the model clamp to it.
     - ``peaks`` (table_clamp case), model self-test
   * - R4
     - medium
     - The dwell ended when position 5,119 was taken and the gates closed, so
       positions 5,116 to 5,119 of the last slot never reached a bin.
     - Each sample carries its flags; the gates stay open, and the search starts,
       only after the bin write of the last slot's position 5,119.
     - ``peaks`` (wrap case: peaks at 5,118 and 5,119 of the last slot)
   * - R5
     - medium
     - Kept entries at 0 (900) and 5,118 (800) are two apart cyclically; candidate
       5,119 (850) is within one of both, and replacing only one leaves two reports
       one apart.
     - Superseded by S1: the greedy search never takes a candidate within one of a
       peak already taken, counted cyclically.
     - ``peaks`` (wrap case), model self-test
   * - R6
     - medium
     - Three samples dropped at count 20,000 shift every later position by 3 until
       the next reset.
     - Positions advance on every valid sample, dropped or not (see S4).
     - ``overflow`` (drop case)
   * - R7
     - high
     - Two drops on consecutive core cycles flip an overflow toggle twice between ctrl
       samples, so no status or ``irq`` appears.
     - Events reach ``irq`` as levels of core-domain sticky bits.
     - ``overflow`` (two quick drops)
   * - R8
     - medium
     - START is accepted on a one-cycle-old WARM while a drop clears it; an ABORT
       just after ``pk_valid`` rose is lost or drops ``pk_valid``.
     - The core decides every command on its current state and the AXI response
       waits for the verdict; ABORT is accepted only while the dwell accumulates;
       ``pk_valid`` stays high until ``pk_ready``.
     - ``commands``
   * - R9
     - high
     - Two SRAM rows facing a 60 to 80 um channel put about 690 Metal2 pins and 256
       registers on 784 um against 190 usable tracks.
     - 80 um for each pin edge (160 um shared channel); a global-route trial of the
       macro field at the first placement.
     - Global-route trial in the run record *Sizing and first placement*: overflow 6
   * - R10
     - medium
     - 120 um column channels carry about 600 tracks against about 1,030 vertical
       nets.
     - Each pair's banks are muxed in their channel, so one 64-bit bus per pair
       climbs; column channels are about 200 um.
     - Global-route trial in the run record *Sizing and first placement*: overflow 6
   * - R11
     - medium
     - The 512x64 needs 1.05 ns of hold on A_DIN at the slow corner; about 1,000 pins
       would each need 0.7 ns of delay cells.
     - Each SRAM clock pin is driven 0.5 to 0.8 ns ahead of its channel registers;
       remaining hold repair is budgeted at 2,000 delay cells.
     - Closed: after the tree the flow trims each SRAM clock into range, moving a
       late one up its tree first; ``make clock-insertion`` on the routed base gives
       leads of 0.550 to 0.728 ns at slow, 15 of 15 (run record *Frozen outline*)
   * - R12
     - medium
     - The core tree reaches the farthest SRAM with about 3.4 ns of insertion against
       1.1 ns on the ctrl tree, so every crossing needs 1 ns of hold delay.
     - The ctrl domain holds only the bridge; the ctrl tree's insertion is matched to
       the core tree's at the crossing registers within 0.2 ns.
     - Closed for flop pairs: a buffer chain at the ``ctrl_clk`` root delays the ctrl
       tree; ``make clock-insertion`` on the routed base gives a worst difference of
       0.128 ns at slow and 0.049 ns at fast over 46 pairs (run record *Frozen
       outline*). From release 1.7 the pairs come from every timing path between the
       clocks (V4), and the power revision's read-data clock gate misses.
   * - R13
     - medium
     - The 64x64's VDDARRAY! spans only 45.5 to 64.4 um of the macro; a strap pitch
       that misses it leaves the array supply open.
     - The macro grid places Metal5 straps across every supply pin's extent.
     - The grid check after the power grid stage (every SRAM supply shape reaches a Metal5 strap), and signoff's grid check once routed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The streaming list rule of the first plan loses valid peaks. With threshold
       300 and a full list, 5,118 (600) evicts a peak at 400, and then 5,119 (1,000)
       replaces both 5,118 and 0, so seven peaks are reported although the peak at
       400 is a valid eighth. On a rising slope 300, 400, 500 at 100 to 102 only 102
       survives, while the mirrored slope keeps 100 and 102.
     - The search reads the whole bin store up to eight times after the last bin
       write and takes, in each pass, the strongest candidate at least two positions
       from every peak already taken (greedy). The bin clock stays on meanwhile. The
       model implements the same rule.
     - ``peaks`` (slope case, eight of nine peaks), model self-test
   * - S2
     - medium
     - The plan assumed both clock edges coincide at the pins. If the chip delivers
       ``ctrl_clk`` 0.3 ns late, a crossing repaired to zero hold slack fails by 0.25
       ns, and neither block sign-off nor the chip's run on the block's Liberty view
       sees it.
     - A maximum pin skew of 0.15 ns either way is a chip-level requirement in the
       integration notes, and it is added to the uncertainty of every path between
       the clocks (setup 0.40 ns, hold 0.20 ns).
     - The functional SDC's inter-clock uncertainty, timed by every placement and
       sign-off run
   * - S3
     - medium
     - Between START and the next position 0, a drop and ABORT were undefined: the
       dwell could start on a store that holds partials from before the drop, ABORT
       was refused, and with the sample stream stopped only a core reset recovered.
     - The dwell is armed from the cycle START is accepted. A drop cancels it and
       ABORT is accepted while armed.
     - ``overflow`` (drop while armed), ``commands`` (ABORT while armed)
   * - S4
     - medium
     - One unit advanced the position on every valid sample and another counted only
       accepted samples, so after a drop every later dwell reported its peaks one
       sample early and the last-position flag and the bin address disagreed.
     - Position is defined once, as valid samples since core reset modulo 5,120,
       counted ahead of the FIFO; it travels through the FIFO with its sample, and
       phase, flags and bin address derive from it.
     - ``overflow`` (drop case)

Layout review
-------------

A reading of the landed layout, constraints, sign-off configuration and run records of
both revisions, after their first sign-off, found the cases below. The runs that cover
them are in the run record *Closure of both revisions*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - The strip revision's sign-off froze nothing (its ``frozen`` check had nothing to
       judge), so a north, west or east pin that moved, or changed layer, between the
       revisions would have failed only the project's own pin comparison.
     - The strip revision has a sign-off configuration of its own, with the same
       limits and a frozen table that starts from the base's routed layout of the same
       build and keeps ports, pins and pin order. ``make signoff FLOW_VARIANT=strip``
       builds the base first when it is missing. The pin comparison stays as a hand-off
       report.
     - The strip revision's sign-off run (``frozen``: 0 changes in ports, pins and pin
       order)
   * - L2
     - medium
     - ``scan_en`` was held by case analysis in both modes, so its buffer tree to the
       7,069 scan-enable pins and the clock gates' test-enable pins was timed only by
       the flow against the functional period, and the change between shift and
       capture was never signed off.
     - The scan shift mode leaves ``scan_en`` free and times it as a ``core_clk``
       input with the shift budget; the plan's section *Test* says how each mode treats
       it.
     - Both sign-off runs: slack in the shift mode at every corner, with the
       scan-enable pins among the timed endpoints
   * - L3
     - low
     - A make target and a CI step named the equivalence checker, two sentences of the
       run records named the router, and the ECO hook outside ``tools/`` used the
       router's own commands, against the requirements' paragraph on tools.
     - The target is ``equivalence-placed`` and the CI step ``placed_equivalence``;
       the Makefile includes every make file of ``tools/`` without naming it; the ECO
       script lies in ``tools/``; the clock-insertion check extracts with OpenROAD's
       commands; the records speak of the router.
     - CI (step ``placed_equivalence``); both sign-off runs (own step
       ``clock_insertion``)
   * - L4
     - low
     - The specification's ``cells = 60000`` is its ceiling, twice the estimate of
       about 30,000, but the sign-off reads it as the planned size and allows 1.5
       times it; a pending row said so although nothing failed under it.
     - The README and the plan's section *Sizing* state both readings and the
       corrected planned size at ``LANES`` 3; the row is removed and the pending list
       is empty.
     - Both sign-off runs (``size``, 41,458 cells), with nothing pending
   * - L5
     - medium
     - The strip revision's setup slack was +0.376 ns against the base's +0.794 ns,
       and its last global route overflowed by 364 tracks. Its worst path, into lane
       1's operand register, crosses the stack of five segment-store SRAMs three
       times, and only Metal5, which runs east and west, crosses a macro, so each
       crossing goes round the stack. The routed ECO read this path at +0.90 ns on
       nominal wires and, with a setup margin of 0.05 ns, left it alone. The
       overflow lay in the column channel between the west and centre columns
       beside the back-to-back banks, which held 1,859 cells in the strip revision
       against 1,258 in the base.
     - The routed ECO repairs setup to a margin of 1.1 ns, just above its own worst
       reading of the base, so that it works on the worst paths of both revisions. A
       soft placement blockage keeps cells out of that column channel, in both
       revisions.
     - Both sign-off runs (setup slack and the flow's last overflow of each
       revision)

Release 1.1 review
------------------

A clean checkout of release 1.0 was built and signed off outside CI as a new user
would, and the change of release 1.1 (the WARM interrupt, as an ECO on the routed
layouts) was read against its request: the RTL patch, the interface document, the
ECO script's edit gate by gate, its hazards, and the bounds of the ECO's sign-off
configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - low
     - A new user's checkout of release 1.0 gives other counts than the README: without
       the locked limits beside the checkout the sign-off's lock check is not
       applicable (29 and 30 checks passed, not 30 and 31), and the strip revision's
       run has an eleventh own step, which lays out the base.
     - The README says which counts a new user gets and why, for both releases.
     - README, section *Status*; the release 1.1 runs' own-step counts
   * - E2
     - high
     - At 3cad4d3 the testbench patch was missing, and the make include took it only if
       it was there, so the release 1.0 bench ran on the patched RTL and failed all 12
       runs (``IRQ_ENABLE (014) reads 0000001f, expected 0000000f``), CI's new step
       with it, and nothing tested the new bit.
     - The bench patch predicts both WARM bits from the pins and sweeps the meeting
       cycles; the patches are listed by name, so a missing one stops the build.
     - CI step ``eco_bench``; the bench, coverage and mutant checks of both ECO
       revisions
   * - E3
     - medium
     - The goal on ``cells_added`` was twice the growth of the four changed registers'
       whole cones (+64, so 128), which counts logic that other registers share: an
       ECO of 100 cells would have passed it.
     - The difference counts the changed registers and the logic that only they use
       (31 cells in release 1.0, 40 in release 1.1, so +9 and at most 18).
     - The goals check of both ECO revisions (13 cells added)
   * - E4
     - low
     - The ECO script checked the fanout limit of 8 only on the first new load of an
       existing net, so ``req_wdata_q[4]``, which takes two, could have ended with 9
       loads unseen.
     - Every new load of an existing net is checked before it is connected.
     - Both ECO runs (``make eco-layout``); the sign-off's fanout check
   * - E5
     - low
     - The two new flops lengthen scan chain 0 to 997 flops, while the README still gave
       seven chains of 995, and the script assumed the chain's number.
     - The script finds the chain in the order file and writes its new length; the
       README and the integration notes give 997, 6 x 995 and 104.
     - The scan flush of both ECO revisions

Speed grade 135 MHz
-------------------

The targets of the speed grade (release 1.2) were read against release 1.1's routed
layouts and the Liberty views, and release 1.1's README was read as a new user would.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - At 7.40 ns every path with less than 1.11 ns of slack at 8.51 ns fails, and the
       die was sized at 42% of the 117.5 MHz layout, so only about 5,000 um2 remain
       under the strip's cap of 886,870 um2 of standard cells. Flow noise alone has
       moved the cell area by more than that, and release 1.0's hold budget of up to
       2,000 delay cells no longer fits.
     - The plan's section *Speed grade 135 MHz* gives the area budget and says where
       repair area comes from before any repair: the SRAM-input hold cells first,
       which the higher SRAM lead removes. ``make slack`` prints both utilization
       figures at placement.
     - Run record *Speed grade 135 MHz closure* (cell area and hold cells of each run);
       own step ``floorplan`` of the grade's sign-off runs (utilization of the base
       core and after the strip)
   * - G2
     - high
     - The SRAM lead window of 0.5 to 0.8 ns at slow serves neither side at 7.40 ns:
       the DOUT capture needs more lead, and input hold is left to delay cells. The
       flow's rule that buffers any SRAM leading by more than 0.7 ns pulls every SRAM
       back into the old window.
     - The window is derived from both sides at both corners: 0.75 to 1.2 ns at slow,
       at least 0.30 ns at fast. The flow aims at 0.96 ns, moves an SRAM clock that
       leads by less than 0.90 ns up its tree, drops the 0.7 ns rule for the grade,
       and ``make clock-insertion`` judges the window at both corners.
     - Own step ``clock_insertion`` of the grade's sign-off runs on the extracted
       layouts; hold cells on SRAM inputs in the run record *Speed grade 135 MHz
       closure*
   * - G3
     - low
     - A goal of the line rate's 17.5 cycles a sample would pass any whole interval
       from 12 to 17, two lanes included (16 cycles), which breaks the grade's three
       lanes.
     - The grade keeps release 1.1's goal of 11 cycles a sample.
     - Sign-off goals (``bench_cycles_per_sample``) and the bench of the grade's
       sign-off runs
   * - E6
     - low
     - The README is no longer short: its status section runs to four long paragraphs
       of release history before the table.
     - The README holds the design, the picture, the table of targets against results
       with their runs, one paragraph of what is closed and open, how to build and
       test, and the tools. The history is in the run record *Pinyon-PSCH release
       history*.
     - README

Release 1.2 review
------------------

These cases were found in the README and the run excerpts of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E7
     - low
     - The README ran to about 13,500 characters, because its build section gave a
       paragraph of mechanics for each release.
     - The README holds the design, the picture, the table of targets against results
       with their runs, one paragraph of what is closed and open, the test command and
       the main targets, and the tools. How each release is built, the counts that a
       checkout gives and the other targets are in *Pinyon-PSCH integration notes*,
       section *Building the releases*.
     - README: 7,205 characters after the change, 7,578 with release 1.3 added and 8,878 with release 1.4 (``wc -c README.md``)
   * - E8
     - low
     - The release and sign-off excerpts in runs/ quoted absolute paths of the build
       machine in the hand-off and outline lines.
     - ``scripts/run_excerpt.sh`` writes every path in the checkout or the build folder
       relative to the checkout (``build/handoff/fast/psch_slow.spef``), and the
       existing excerpts are written the same way.
     - ``grep -rIE '(^|[ =:(])/[A-Za-z]' runs/`` finds no absolute path

Derivative review
-----------------

These cases were found in the budgets of the derivative with 1024-word bin banks, before
its first layout. The runs named are in the run record *Derivative with 1024-word bin banks
closure*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - At 856,000 um2 of cells the rounded outline sits at 41.985%, 860 um2 under the
       cap, while rebuilds and repairs have moved the routed area by 725 to 3,141 um2, so
       a rebuild would fail the 42% step. At 41.5% with that cell area the die would be
       5,961,218 um2, over the goal, and only the 42% end was checked.
     - The outline is frozen at the first full pass's routed cell area (816,652 um2)
       plus a stated margin of 4,000 um2, and the floorplan check holds the routed layout
       between 41.5% and 42.0% (*Pinyon-PSCH design plan*, section *Derivative with
       1024-word bin banks*).
     - Own step ``floorplan`` of the frozen outline's second pass: 41.93%, 24,482 um2 of
       cells over the low end and 4,049 um2 under the high end.
       ``tests/test_check_floorplan.py`` fails a layout under the window and one over it.
   * - D2
     - medium
     - The floorplan script's netlist estimate (about 5% high) gives a die of
       5,974,723 um2, and release 1.0's frozen cell area 5,960,289 um2, both over the goal.
     - The first pass runs on a provisional outline from 856,000 um2 of cells (die
       5,891,195 um2), and the outline is then frozen at the derivative's own routed area
       (die 3039.36 x 1912.68 um, 5,813,323 um2).
     - Sign-off ``goals``: ``die_area_um2`` 5,813,323 against at most 5,960,000.
   * - D3
     - medium
     - Spare scan flops present at stitching stop it (a flop clocked from no port, or a
       plain flop). Added afterwards, they fail the flush count and the CI scan check, and a
       ``dont_touch`` spare flop stops the tree builder.
     - The islands are added after stitching. Gates and ties are ``dont_touch``, spare
       flops are not and hang on ``core_clk`` leaves. The stitching, the flush count and
       the floorplan check leave the prefix ``spare_`` out and stay strict for every
       functional flop.
     - Own steps ``spares`` (25 islands, 375 cells, every input on a spare tie, every
       spare flop on a leaf of the tree) and ``scan_flush`` (8 chains, 6,731 flops, the
       25 spare flops left out). CI ``deep_place`` and ``deep_spares`` on the globally
       placed derivative. ``tests/test_check_spares.py`` fails on each bad island.
   * - D4
     - low
     - The segment store is about 662 um tall as built, so the east column with the fifth
       bank and its channel is about 1,086 um, not 980.
     - The plan gives the east column as built, 1,081 um with bank 4's channel rounded
       to 83 um, top-aligned under the logic band, which it sets at about 800 um.
     - Own step ``floorplan``: macro slots, keep-outs and every pin edge facing 80 um of
       free channel. The global-route trial of the macro field: overflow 0.
   * - D5
     - low
     - The read needs 0.10 to 0.19 ns of lead plus clock OCV at 8.51 ns, with the
       derate applied once.
     - The plan derives the 1024x64's read with the derate applied once, to the data:
       it keeps 0.17 ns at zero lead, so input hold sets the window's low end (0.75 ns at
       slow, 0.30 ns at fast) and the read sets none.
     - Sign-off ``slack``, with the DOUT captures at +1.944 ns at slow (``fast/retime.sh``
       on the sign-off run's layout and parasitics). Own step ``clock_insertion``: leads
       0.886 to 1.066 ns at slow and 0.374 to 0.463 ns at fast.

Metal-only change review
------------------------

These cases were found in the plan of release 1.4's metal-only change, before the change
was made. The runs named are in the run record *Bin saturation flag in metal only*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A clamp register on the bin path's gated clock cannot be built from a spare flop,
       which sits on an ungated ``core_clk`` leaf that the frozen tree keeps, and
       equivalence then fails. Kept gated, it can hold a 1 across the gap between dwells
       and set SAT again after the next START, and after power-up it holds X into
       STATUS bit 7.
     - Both new registers run on the ungated ``core_clk``. The change script confirms by
       query that each used flop's clock is a ``core_clk`` leaf that reaches the port
       through buffers and an even number of inverters, with no clock gate.
     - The change script (both flops on ungated leaves). Sign-off ``equiv`` pairs both
       spare flops with the reference's registers. Bench run ``regmap,then=sat``: a
       clamp at position 5,119 of the last slot, then START, and ABORT then START with a
       clamped write in flight. A scratch copy with the clamp register on ``gclk`` fails
       the SAT tests in the ABORT case ("expects SAT = 0 after START, the last write of the
       aborted dwell clamped"). With this RTL the case at position 5,119 does not show the
       fault, because the bin clock stays open through draining and the search.
   * - M2
     - medium
     - With only the RTL patched, the model and bench never look at STATUS bit 7, so a
       patch without ``~sample_first``, one cleared by a refused START, or a gated clamp
       register passes every step, and any mutant on a new line survives. A bench that
       compares all of STATUS with release 1.1's model fails on the first later-slot
       clamp.
     - ``eco/sat_flag_bench.patch`` adds SAT to the model and the testbench, which
       predicts bit 7 in every STATUS read that no change meets, with cases written from
       the interface.
     - Bench run ``regmap,then=sat`` (cases ``sat_clamp``, ``sat_first`` and ``sat_last``)
       and the clamp list of ``table_clamp`` in ``reset_ctrl,seed=4,case=table_clamp``.
       Scratch copies without ``~sample_first`` and with a refused START that clears SAT
       fail the SAT tests. The sign-off's mutant draw put no mutant on a line that the
       RTL patch adds or changes.
   * - M3
     - medium
     - The used spares keep their names, but the stitching, the flush count and the
       floorplan and scan check skip the spare prefix, so a flop linked into a chain
       makes it shift one more than the flush expects. A link to the nearest flop near
       the register block may join the ``ctrl_clk`` chain.
     - One list of used spares, ``eco/sat_spares.txt``, is read by the change script
       (which writes the chain order and stops if what it built differs), the spare
       census, the scan flush and the floorplan and scan check. Each new flop joins a
       different 946-flop ``core_clk`` chain.
     - Own steps ``spares``, ``scan_flush`` (7 x 947 and 104, flushed) and ``floorplan``.
       ``tests/test_check_spares.py`` (a listed spare left tied fails) and
       ``tests/test_scan_flush.py`` (a chain one flop short fails).

Power revision review
---------------------

These cases were found in the plan of release 1.5's power revision, before the RTL was
changed. The runs named are in the run record *Power recovery by clock gating* and the
release record *Pinyon-PSCH release 1.5*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The first estimate took a scan flop's edge energy from the scan-shift case
       (0.021 pJ). With ``SCE`` low and D equal to Q the typical Liberty gives about
       0.0107 pJ an edge, 2.5 uW a flop at 117.5 MHz, so gating 4,000 flops leaves the
       strip near 40 mW and a goal of 40 mW can fail. The idle span before the first
       dwell already gates the bin path, which lowers that share too.
     - The goal is 42.0 mW, the aim about 38 mW. The groups are chosen from the power of
       the routed release 1.1 base by unit and class and each group's measured load
       rate, so that the strip's predicted figure lies at least 2 mW under the goal.
     - The measured table (50.887 mW, the flops 29.351 mW of it) and the load rates of
       the workload run, and the prediction of 27.14 mW (base) and 26.99 mW (strip) for
       the chosen groups. The sign-off's power check in the release runs: 26.418 mW
       (``lp``) and 26.634 mW (``lp-strip``), with the goal of 42.0 mW. The own step
       ``power_table`` (release 1.1 against release 1.5 by unit and class).
   * - P2
     - medium
     - About 70,000 um2 fewer cells move the strip revision's south edge into the rows
       under the lower macro pair, so "only empty rows go" is false, and a further cut
       reaches the macros' halo.
     - S is computed from the synthesis and then from the frozen routed cell areas.
       ``flow/floorplan.py --layout lp`` fails where a south edge comes within the
       macros' halo or within 50 um of a west or east pin. Should it reach the macros, the
       strip revision moves the macro field north.
     - The floorplan puts ``lp-strip``'s south edge at 306.18 um, 34.02 um under the
       lowest macro, and the lowest west or east pin 1,236 um above it, so the field
       stays. ``tests/test_check_floorplan.py`` (a strip into the halo fails, a strip that
       is not the largest fails). Own step ``floorplan`` with the window of each revision.
   * - P3
     - low
     - The block's supply pins are TopMetal1 straps over the die's height, so they end at
       the new south edge, and a comparison of every pin's shape against release 1.0's
       base fails on a correct layout.
     - Signal pins are compared by position, layer and shape, and supply pins by x, width
       and layer, ending at S.
     - Own step ``pins`` (``scripts/check_outline.py --south-edge``) on both revisions:
       409 signal pins and 63 straps. ``tests/test_check_outline.py`` (a moved pin, a strap
       that still reaches the old south edge and a part row fail).
   * - P4
     - low
     - ``sg13g2_slgcp_1`` drives x1 only, 0.48 to 1.34 ns into 16 to 64 flops at slow,
       with output slew up to 1.66 ns. Groups of 270 to 496 flops need buffer levels
       behind the gate, so the gate leads its flops by up to about 1.0 ns and the enable
       has about 6.5 ns, not 7.0.
     - Groups over about 64 flops are split over several gates that share one enable, the
       tree builds at least one buffer level behind each gate, and enables are budgeted at
       6.5 ns from the launching edge, clock-to-output included.
     - The gate table of the plan (at most 64 flops a gate). Own step ``gate_tree`` (every
       one of the 132 gates followed by a buffer on the routed netlist) and
       ``tests/test_check_gate_tree.py`` (a gate that drives a flop directly fails). The
       sign-off's ``slack`` check times every enable at both corners, and ``make
       lp-enable-paths`` found the latest new enable (``pk_ready`` to the report queue's
       gates) with +1.80 ns at slow.

Compact outline review
----------------------

These cases were found in the plan of release 1.6's compact outline, before its floorplan
was written. The runs named are in the run record *Compact outline* and the release record
*Pinyon-PSCH release 1.6*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Only Metal2 and Metal4 run vertically and the SRAMs block Metal1 to Metal4, so every
       net between the band and the field crosses the band's south edge in the width that
       no macro covers. At 1.6 to 1 that is 257.3 um (about 1,070 tracks) against at least
       809 nets, 75% of every vertical track before enables, clocks, scan and the pin
       access of cells in the channels.
     - The outline starts at the slot's widest, 1.7 to 1, which leaves 344.6 um (347.52 um
       in the frozen outline). The gaps beside the columns hold no logic, and a global-route
       trial at placement must show no Metal2 or Metal4 overflow at the band's edge and in
       the channels, with the crossing nets counted.
     - The plan's floorplan as given overflowed by 9,769 in its first trial (Metal2 8,315,
       Metal4 1,382), in the column channels. The final floorplan's trial on the frozen
       outline has no Metal2 or Metal4 overflow (29 on Metal3 and Metal5), with 833 nets
       across the band's edge against 1,444 tracks (57.7%), ``make compact-trial``. The
       routed layout has no router violation and is DRC clean in the release run.
       ``tests/test_crossing_demand.py`` (the count on good and bad inputs).
   * - C2
     - medium
     - Every signal pin of the 64x64 lies within 0.26 um of one long edge, so five store
       SRAMs each need 80 um in front of that edge: 721.8 um for the store, not the 662 um
       that the plan gave without its arrangement.
     - The plan states the stack as built: the top SRAM mirrored to face the band, whose
       rows in front of it hold its channel registers, and two facing pairs with 160 um
       channels. An own step measures the clear depth in front of every SRAM pin edge.
     - Own step ``clearance`` (``scripts/check_sram_clearance.py``): 15 of 15 pin edges
       with at least 80 um clear, the least 160.20 um between facing bank pairs, 162.44 um
       between facing store SRAMs, and 366.56 um in front of the top store SRAM to the
       core's north edge. ``tests/test_check_sram_clearance.py`` (SRAMs 60 um apart, pins
       40 um from the core edge, an unread orientation and a DEF without rows fail).
   * - C3
     - low
     - The plan said that every target of the mission holds, but the mission's 42% and 48%
       would need a core of 6,085,100 um2 for this netlist, far over the slot.
     - The plan states that this product sets the outline (about 60% in one outline),
       while the base and strip revisions keep 42% and 48% as released. The locked file
       has no utilization limit. The window of 59.5% to 60.0% is the project's floorplan
       check, with release 1.0's definition of utilization.
     - Own step ``floorplan`` with the window at both ends: 59.57% on the release layout.
       It failed on two earlier passes of the outline, at 60.21% (813,519 um2 of cells on
       the provisional outline) and 59.42% (799,016 um2 on the first frozen outline).

Reset and warm-up review
------------------------

These cases were found in the RTL of releases 1.1 to 1.6 and in the clock-insertion check.
The runs named are in the run record *Bridge across a core reset, dwell start after a drop
and the crossing pairs* and the release record *Pinyon-PSCH release 1.7*, and those of row
V2 in the run record *Core-reset rules, the end of SEARCHING and the power revision's gate
table*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - ``arvalid`` first sampled at ctrl edge 78 with ``core_rst_n`` low from edge 78: the
       bridge registers ``arready`` high at edge 78 and takes the read at edge 80, after a
       whole ctrl cycle of core reset.
     - ``open_next`` also takes the pin, so the readies close at the first ctrl edge that
       samples it low. A reset that starts between ctrl edges still meets a transfer at
       the next ctrl edge, which is answered SLVERR (*Pinyon-PSCH interface*, section
       *Resets*).
     - ``make directed-tests-all``, test ``bridge_readies``: fails on the RTL of release
       1.6 (readies 001 at ctrl edge 80), passes on every current release's sources
   * - V2
     - medium
     - A request presented during a core reset, or a write with one half taken before it,
       is answered SLVERR after the reset, where the interface said that only an access in
       progress is.
     - Closed by the interface's rule, with the RTL unchanged: every access that overlaps
       a core reset is answered SLVERR without effect, and a request first presented after
       L + 1 is served (*Pinyon-PSCH interface*, section *Resets*).
     - Test ``bridge_presented``: reads and writes first presented from F + 1 to L + 1 are
       refused with FA at its reset value and later ones served. A write with one half
       taken before the reset is refused, and a write presented behind it is served when
       the earlier one is answered after the reset. It passes on every current release's
       sources. The locked testbench's ``reset_core`` and ``reset_both``
   * - V3
     - high
     - Nine loud samples, then a drop at slot position 4,611 with the FIFO kept full and
       START at once after WARM: the dwell's first sample is the 509th after the drop, and
       its correlation reaches across the lost sample (report ``8000ffff`` in place of the
       zero report).
     - Each FIFO entry keeps ``warm`` at its write, and a dwell starts only on a sample
       written after WARM rose, which follows at least 512 samples written since the drop.
       WARM still counts samples written, as the locked testbench of release 1.1 requires
       (run ``overflow``).
     - Test ``warm_drop``: fails on the RTL of release 1.6, passes on every current
       release's sources; the locked testbench's ``drop`` and ``overflow``
   * - V4
     - medium
     - The crossing-skew check took a pair only where a flop reached a flop of the other
       clock through buffers alone, so in release 1.5 it saw one of the 17 ctrl registers
       that take data from ``core_clk``.
     - The pairs are the launch and capture registers of every timing path between the
       clocks, and the clock balance aims at their mean. A clock gate's enable latch is
       clocked ahead of its leaves by the gate's subtree, so the power revision's
       ``u_axil.u_rdata_gate`` cannot meet 0.2 ns with its 32 flops.
     - ``make clock-insertion`` on every revision of release 1.7: 143 or 144 pairs, every
       flop pair within 0.2 ns at both corners; the gate's enable latch misses in
       ``lp``, ``lp-strip`` and ``compact`` (*Pinyon-PSCH release 1.7*)
