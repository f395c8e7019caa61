Pinyon-PSCH release history
===========================

Pinyon-PSCH is delivered in two revisions that share one synthesized netlist. The
base has a die of 3190.56 × 2007.18 um, and the strip revision leaves out a strip of
66 rows (249.48 um) in the south. A release is a commit at which both revisions were
built from the RTL in an empty build folder and signed off with the release bars, the
base first and the strip revision once the base's layout was written. The derivative
of release 1.3 has one revision in a die of its own, and release 1.4 is a metal-only
change of it. Each release
has its own record with the verdicts, the figures and the digests, and the runs that
led to each release are recorded in *Pinyon-PSCH runs*.

Release 1.0
-----------

Release 1.0 is commit 801b85f, and its record is *Pinyon-PSCH release 1.0*. It is the
first release of the block, with both revisions laid out from the RTL, signed off and
given their hand-off views. The RTL is frozen at commit 2b970e5, and the specification
derives the outline (*Pinyon-PSCH design plan*, sections *RTL freeze* and *Outline*).
The release runs at 801b85f were::

    make signoff SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=strip SIGNOFF_ARGS=--release

==============================  ===============================  ======  =========
Run                             Verdict                          Passed  Own steps
==============================  ===============================  ======  =========
Release runs at 801b85f         ``SIGNOFF PASS psch-base``       30      10 of 10
Release runs at 801b85f         ``SIGNOFF PASS psch-strip``      31      10 of 10
Rebuilt at 91ac1da              ``SIGNOFF PASS psch-base``       30      10 of 10
Rebuilt at 91ac1da              ``SIGNOFF PASS psch-strip``      31      10 of 10
==============================  ===============================  ======  =========

Release 1.0 has 41,458 cells at synthesis, which the plan's section *Sizing* gives by
unit as the corrected planned size at LANES 3. The function is whole at that value.
The specification's ``cells = 60000`` is its ceiling, twice the requirements' estimate
of about 30,000 cells, because synthesis settings alone move the count by about half.
The sign-off command reads that figure as the planned size and allows 1.5 times it
(90,000 cells).

The sign-off proves each revision's routed netlist equal to its synthesized netlist
with ``scan_en`` at 0, and for release 1.0 that is the netlist synthesized from the
RTL. The equivalence check in CI proves the placed and stitched netlist of release
1.0 equal to its RTL with ``scan_en`` at 0.

The RTL, testbench and constraints of release 1.0 are unchanged at 91ac1da, so
``make signoff SIGNOFF_ARGS=--release`` and ``make signoff FLOW_VARIANT=strip
SIGNOFF_ARGS=--release`` still rebuild and sign off release 1.0. At that commit, in
the build folder of the release 1.1 runs and after them, they gave the verdicts in the
last two rows of the table above. They wrote the routed netlists and the abstracts of the
release 1.0 record, and its GDS files once dated as release 1.0's (*Pinyon-PSCH
release 1.1*, section *Release 1.0 at 91ac1da*).

The closure runs at 4094689 ran all 862 DRC rules on layouts whose DEF and netlist equal
the release's, with 0 markers.

Release 1.1
-----------

Release 1.1 is commit 91ac1da, and the commits after it change documents, run records
and comments only. Its record is *Pinyon-PSCH release 1.1*, and the run record *WARM
interrupt ECO* describes the edit cell by cell. Release 1.1 adds the WARM interrupt
(bit 4 of IRQ_STATUS and IRQ_ENABLE, set as STATUS.WARM rises) as an ECO on the routed
layouts of release 1.0, in both revisions. The release runs at 91ac1da were::

    make signoff FLOW_VARIANT=base-eco SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=strip-eco SIGNOFF_ARGS=--release

==============================  ===============================  ======  =========
Run                             Verdict                          Passed  Own steps
==============================  ===============================  ======  =========
Release runs at 91ac1da         ``SIGNOFF PASS psch-base-eco``   31      12 of 12
Release runs at 91ac1da         ``SIGNOFF PASS psch-strip-eco``  31      12 of 12
==============================  ===============================  ======  =========

The checks passed include the frozen check against each revision's release 1.0 layout
and the ECO's goals, and each run wrote and checked the hand-off set. Nothing is
pending. Both rebuilt layouts of release 1.0 kept the SHA-256 of their routed
netlists from the release 1.0 record.

Release 1.1 changes these items from release 1.0:

- the register bit (*Pinyon-PSCH interface*),
- 13 cells in former filler sites of each revision, which are two scan flops and
  eleven gates, with no start cell moved or removed and with new wires on 41 nets
  in the base and 40 in the strip revision,
- scan chain 0, which grows from 995 to 997 flops,
- the timing views, whose values move by at most 0.020 ns (*Pinyon-PSCH integration
  notes*, section *Release 1.1*).

The pins, the outline, the abstract (with the same SHA-256 as release 1.0's) and the
power grid stay. The RTL, testbench and constraints of release 1.0 are unchanged in
the checkout, because the change is held in the patches and the ECO script in
``eco/``.

Flat synthesis of the patched RTL gives 41,222 cells. It restructures the whole
netlist for a small change, so that count says nothing about the patch, and the ECO
itself adds 13 cells to each routed layout.
The sign-off's equivalence check proves each ECO layout equal to the synthesized
patched RTL with ``scan_en`` at 0.

With the release bars the DRC ran the kit's main deck (590 rules) without its extra
rules, which the sign-off leaves out of a release of over 10,000 cells. All 862 rules
ran in the first ECO runs at 3cad4d3 and in the record runs at 6c93f4d, the latter on
ECO layouts with the same DEF as the release's. The sign-off's RTL check rests on
20,000 random cycles for 121 of 25,630 compare points in the base (126 in the strip
revision, lane accumulator bits), which it notes as not a full proof. The mutant draw
put no mutant into the new WARM logic, and faults planted there by hand were caught
(*WARM interrupt ECO*, section *What was not checked*).

Release 1.2
-----------

Release 1.2 is commit a96ff7b, and the commits after it change documents and run
records only. Its record is *Pinyon-PSCH release 1.2*, and the run record *Speed grade
135 MHz closure* gives the path classes and the runs that led to it. Release 1.2 is the
speed grade of release 1.1 at 135 MHz: ``core_clk`` at 7.40 ns and ``ctrl_clk`` at
14.80 ns, with release 1.1's function, in release 1.0's dies and pins. Both revisions,
``fast`` and ``fast-strip``, are laid out anew from release 1.1's patched RTL,
synthesized for 7.40 ns. The release runs at a96ff7b were::

    make signoff FLOW_VARIANT=fast SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=fast-strip SIGNOFF_ARGS=--release

==============================  ===================================  ======  =========
Run                             Verdict                              Passed  Own steps
==============================  ===================================  ======  =========
Release runs at a96ff7b         ``SIGNOFF PASS psch-fast``           31      12 of 12
Release runs at a96ff7b         ``SIGNOFF PASS psch-fast-strip``     31      13 of 13
==============================  ===================================  ======  =========

The checks passed include the frozen check of ports, pins, pin order and outline against
each revision's release 1.0 layout, the goals (11 cycles a sample and the die area) and
the record check. Nothing is pending. Both rebuilt layouts of release 1.0 kept the
SHA-256 of their routed netlists from the release 1.0 record.

Release 1.2 changes these items from release 1.1:

- the clocks and the timing views, at 135 MHz,
- the layout of both revisions (placement, clock trees, routing, scan chain order), with
  the SRAM clocks leading their channel registers by 0.75 to 1.2 ns at slow in place of
  0.5 to 0.8 ns,
- the clock insertion delay, about 0.26 ns longer, and the power, 59.9 and 60.0 mW at
  the grade's clocks (*Pinyon-PSCH integration notes*, section *Release 1.2*).

The pins, the outline and the supply pins stay, and the abstracts differ only in their
antenna lines. The record runs ran all 862 DRC rules on layouts whose DEF equals the
release's, with 0 markers. The RTL of release 1.1 is unchanged: the grade adds no patch
to it. At fd59a6a, after the grade's release runs, release 1.1's release runs gave ``SIGNOFF
PASS`` again for both revisions, with the routed netlists of its record (*Pinyon-PSCH
release 1.2*, section *Release 1.1 at fd59a6a*).

Release 1.3
-----------

Release 1.3 is commit a044298, and the commits after it change documents and run
records only. Its record is *Pinyon-PSCH release 1.3*, and the run record *Derivative with
1024-word bin banks closure* gives the runs that led to it. Release 1.3 is a derivative
of release 1.1 at 117.5 MHz in one revision, ``deep``: the bin store in five 1024x64
SRAMs in place of ten 512x64 (10 SRAMs in all), a die of 3039.36 x 1912.68 um, release
1.0's pin names, edges, layers and order at new positions, and 25 spare islands for later
changes in metal only. The release run at a044298 was::

    make signoff FLOW_VARIANT=deep SIGNOFF_ARGS=--release

==============================  ===================================  ======  =========
Run                             Verdict                              Passed  Own steps
==============================  ===================================  ======  =========
Release run at a044298          ``SIGNOFF PASS psch-deep``           31      14 of 14
==============================  ===================================  ======  =========

Release 1.3 changes these items from release 1.1:

- the bin store's memories and their registers, as a patch on release 1.1's sources
  (``deep/``), with a unit test of its own,
- synthesis against the flow's cell Liberty,
- the outline, the floorplan, the pin positions and the layout, with the SRAM clock
  window of the speed grade and spare cells,
- the power, 49.2 mW at 117.5 MHz (*Pinyon-PSCH integration notes*, section *Release
  1.3*).

The function, the registers, the ports and the port budgets stay. The record run at
441437a ran all 862 DRC rules on a layout whose DEF equals the release's, with 0 markers.
The locked testbench misses one mutant of the bin store, the write address cut to 9 bits,
which the bin store's unit test kills (own step ``bin_store`` in releases 1.3 and 1.4).

In the same checkout and a build folder of its own, the layouts of releases 1.1
(``base-eco``, ``strip-eco``) and 1.2 (``fast``, ``fast-strip``) rebuilt with the routed
netlists and DEFs of their records (*Pinyon-PSCH release 1.3*, section *Earlier
releases*).

Release 1.4
-----------

Release 1.4 is commit e831791, and the commits after it change documents and run
records only. Its record is *Pinyon-PSCH release 1.4*. It adds STATUS bit 7 SAT to the
derivative as the revision ``deep-eco``, made in metal only on release 1.3's routed
layout with 21 spare cells. The run record *Bin saturation flag in metal only* gives the
change and its runs. The release run at e831791 was::

    make signoff FLOW_VARIANT=deep-eco SIGNOFF_ARGS=--release

==============================  ===================================  ======  =========
Run                             Verdict                              Passed  Own steps
==============================  ===================================  ======  =========
Release run at e831791          ``SIGNOFF PASS psch-deep-eco``       31      20 of 20
==============================  ===================================  ======  =========

Release 1.4 changes these items from release 1.3:

- STATUS bit 7 SAT: set by a clamped bin write after a dwell's first slot, cleared by an
  accepted START and by core reset (*Pinyon-PSCH interface*).
- The masks Metal2 to Metal5 and Via1 to Via4. No cell is added, removed, resized or
  moved, and the pins, outline, grid and clock tree are release 1.3's.
- The scan chains: 7 x 947 and 104 flops, so test patterns must be generated again.
- The timing views, written anew from the changed layout.

A partial run at 47c3165 ran all 862 DRC rules on the change, with 0 markers. These items
stay open in release 1.4:

- The SAT tests judge a START or ABORT only within its write's window, so the set-wins
  rule at the edge of an accepted START and the aborted dwell's last write (29 edges,
  measured on the RTL) are not tested to the edge.
- The mutant draw put no mutant on a line of the SAT patch.
- The carries that the change taps were matched by random states, and only the
  equivalence check of the whole change proves them.
- The unused spares are not tested.

Release 1.5
-----------

Release 1.5 is commit d10ea1b, and the commits after it change documents and run records,
and add a target that rebuilds earlier releases. Its record is *Pinyon-PSCH release 1.5*.
It is the power revision of both outlines, ``lp`` and ``lp-strip``, with release 1.1's
function and 128 clock gates in front of 4,943 flops that load rarely. The run record
*Power recovery by clock gating* gives the measurements and runs. The release runs at
d10ea1b, each in an empty build folder of its own, were::

    make signoff FLOW_VARIANT=lp SIGNOFF_ARGS=--release
    make signoff FLOW_VARIANT=lp-strip SIGNOFF_ARGS=--release

==============================  ===================================  ======  =========
Run                             Verdict                              Passed  Own steps
==============================  ===================================  ======  =========
Release run at d10ea1b          ``SIGNOFF PASS psch-lp``             31      26 of 26
Release run at d10ea1b          ``SIGNOFF PASS psch-lp-strip``       31      26 of 26
==============================  ===================================  ======  =========

Each run first rebuilt release 1.0 (routed netlists), release 1.3 (routed netlist and DEF)
and release 1.1 of its outline (routed netlist and DEF) and checked them against their
records. Release 1.5 holds every target of the power revision in both outlines, and both
hand-off sets are written and checked. After the release runs, runs of the DRC check alone
ran all 862 rules on both layouts, with 0 markers.

Release 1.5 changes these items from release 1.1:

- The power in the sign-off's power check: 26.42 mW (base outline) and 26.63 mW (strip
  outline), against 50.89 and 51.22 mW.
- The RTL of eleven modules and the top's ``scan_en`` connections, with the function at
  every port and register kept, as the unit equivalence proves with ``scan_en`` low.
- The outline: the south edge moves north to 60.48 um (``lp``) or 306.18 um
  (``lp-strip``), with the north, west and east edges and every signal pin kept. The
  supply pins end at the new south edge.
- The layout, the clock trees through the gates, the timing views and the scan chains
  (5 x 995, 2 x 996 and 104 flops), so test patterns must be generated again.

These items stay open in release 1.5:

- A clock gate's enable includes the synchronous reset only where a register behind it
  has a reset, because a reset term would make a register without one load in reset
  cycles where release 1.1 holds it.
- Six mutants survive the locked testbench (*Power recovery by clock gating*, section
  *Mutants*). Unit tests of their own units kill five of them (0, 9, 20, 92 and 105), and
  a sequential equivalence proof shows mutant 99 equal to release 1.5 at the lanes' ports,
  under three assumptions about one lane's products.
- The unit equivalence holds ``scan_en`` low, cuts the SRAMs and the unchanged lane, and
  sees no delays, so glitches on the gated clocks are left to timing.
- The power check counts no glitch power.

Release 1.6
-----------

Release 1.6 is commit 5c05186, and the commits after it change documents and run records,
make ``compact-trial`` write the placed DEF before its crossing count and add the release's
digest file.
Its record is *Pinyon-PSCH release 1.6*. It is the compact outline ``compact`` of a second
product: release 1.5's base netlist, by digest, in a die of 2721.12 x 1606.50 um
(4,371,479 um2) at 59.57% utilization. The run record *Compact outline* gives the trials
and passes. The release run at 5c05186, in an empty build folder, was::

    make signoff FLOW_VARIANT=compact SIGNOFF_ARGS=--release

==============================  ===================================  ======  =========
Run                             Verdict                              Passed  Own steps
==============================  ===================================  ======  =========
Release run at 5c05186            ``SIGNOFF PASS psch-compact``        31      26 of 26
==============================  ===================================  ======  =========

The run first rebuilt release 1.0's base and release 1.5's base (routed netlists and DEFs)
and release 1.1's base (routed netlist and DEF) and checked them against their records.
A sign-off run without the release bars in the working checkout, on a layout with the
release's routed netlist and DEF digests, ran all 862 DRC rules with 0 markers.

Release 1.6 changes these items from release 1.5's base:

- The outline: a die of 2721.12 x 1606.50 um, 29.6% smaller than release 1.5's base and
  31.7% smaller than release 1.0's, with no strip revision.
- The floorplan: the west and centre columns stand on the core's south edge, the gaps
  beside the columns are blocked for logic and carry the vertical buses, and the pins keep
  their names, edges, layers, shapes and order at new offsets.
- The layout, the clock trees, the timing views and the scan chains (5 x 995, 2 x 996 and
  104 flops), so test patterns must be generated again.
- The power in the sign-off's power check: 25.211 mW, against 26.418 mW.

These items stay open in release 1.6:

- The gaps beside the macro columns carry hard placement blockages, not soft ones, so no
  repeater, clock buffer or hold cell is placed there either.
- The routed layout keeps 2,791 um2 of cells over the floorplan window's low end of 59.5%,
  so a change that removes more cells needs the outline frozen again.
- The items of release 1.5 that concern its netlist (the reset term of the gate enables,
  the six mutant survivors, the unit equivalence's cuts, no glitch power) hold for the same
  netlist here.

Release 1.7
-----------

Release 1.7 lays out every revision of releases 1.1 to 1.6 anew from changed RTL. Its
record is *Pinyon-PSCH release 1.7*, and the run record *Bridge across a core reset, dwell
start after a drop and the crossing pairs* gives the causes, the tests and the trials. The
RTL closes the AXI4-Lite ready outputs at the first ``ctrl_clk`` edge that samples
``core_rst_n`` low, and a dwell starts only on a sample written into the FIFO after
STATUS.WARM rose. The crossing check takes its pairs from every timing path between the
clocks. Each revision was built from the RTL in one of five build folders that started
empty and signed off with the release bars::

    make signoff FLOW_VARIANT=REVISION SIGNOFF_ARGS="--release -j 4"

==============  =======  ================================  ======  =========
Revision        Commit   Verdict                           Passed  Own steps
==============  =======  ================================  ======  =========
``base-eco``    1a70d1b  ``SIGNOFF PASS psch-base-eco``    31      9 of 11
``strip-eco``   1a70d1b  ``SIGNOFF PASS psch-strip-eco``   31      9 of 11
``fast``        1504e8b  ``SIGNOFF PASS psch-fast``        31      9 of 11
``fast-strip``  5b7b622  ``SIGNOFF PASS psch-fast-strip``  31      12 of 14
``deep``        1a70d1b  ``SIGNOFF PASS psch-deep``        31      11 of 13
``deep-eco``    1a70d1b  ``SIGNOFF PASS psch-deep-eco``    31      14 of 14
``lp``          1a70d1b  ``SIGNOFF PASS psch-lp``          31      19 of 20
``lp-strip``    1504e8b  ``SIGNOFF PASS psch-lp-strip``    31      19 of 21
``compact``     1a70d1b  ``SIGNOFF PASS psch-compact``     31      18 of 22
==============  =======  ================================  ======  =========

Release 1.7 changes these items from releases 1.1 to 1.6:

- The behaviour at the ports: the ready outputs across a core reset and the dwell's first
  sample after a drop (*Pinyon-PSCH interface*, sections *Resets* and *Register map*).
- Releases 1.1 and 1.4 are laid out from their RTL in the outlines of release 1.0 and of
  the derivative, no longer as a layout ECO and a metal-only change. Release 1.4 therefore
  shares no mask with release 1.3.
- Every layout, clock tree, timing view and scan chain order. The chains hold 7,080 flops
  (6,740 in ``deep`` and 6,742 in ``deep-eco``), nine more than before for the FIFO's warm
  flags, so test patterns must be generated again.
- The power in the sign-off's power check, which moves with the new layouts (the release
  record gives each revision).

These items stay open in release 1.7:

- The own floorplan check fails on five revisions, each just over its utilization target
  by at most 3,132 um2 of cells (*Pinyon-PSCH release 1.7*, section *Own checks*), and the
  pin comparison of every revision that compares with release 1.0's base fails on that
  base's 42.2%.
- The clock-insertion check fails on ``lp``, ``lp-strip`` and ``compact`` at the enable
  latch of the bridge's read-data clock gate, which lies 0.32 to 0.48 ns ahead of its
  launch register ``core_rst_q`` at slow, and on ``strip-eco`` at two SRAM clock leads of
  0.810 and 0.801 ns against 0.8 ns. Every flop pair is within 0.2 ns.
- The extra DRC rules (862 in all) were not run on the layouts of release 1.7.
- The survivors of the mutation check on the changed RTL (release record, section
  *Mutants*) have the unit tests and proof of release 1.5's survivors, which ran on the
  power revision's units only.

Scope of the figures
--------------------

These notes hold for every release. The block is one flat level with no partition,
so flat timing across a hierarchy does not apply, and the sign-off run times every
path flat (*Pinyon-PSCH design plan*, section *Sign-off scope*). The SDC sets no slew
limit on clock paths, so no separate clock-slew check is run (the plan's section
*Timing budget*). The IR figure counts the block's own grid only, fed from the TopMetal2
crossings that the integration notes ask for, and the chip's grid comes on top. The
release runs ran the kit's main DRC deck (590 rules), and each release's section names
the runs that ran all 862. The DRC decks ran without a density check, so the chip's fill
and density run must cover the block, and the SRAMs are the kit's black boxes in DRC
and LVS. The sign-off's RTL check rests on random cycles for the lane accumulator bits,
which is not a full proof. The mutants that survive, and why no test at the ports can see
them, are listed in *Pinyon-PSCH runs*, section *Mutants*.

Synthesis of releases 1.0 to 1.2 reads the kit's newer cell Liberty, and that of releases
1.3 to 1.5 the flow's. The re-timing of release 1.1's base at 7.40 ns read 0.35 ns less
setup slack with the kit's Liberty than with the platform's, so releases 1.0 to 1.2 are
mapped against slower cells than the flow and sign-off time with (*Pinyon-PSCH tools*,
section *Speed grade 135 MHz*). In the 512x64 read path of releases 1.0 to 1.2, two gates
(the capture register's load enable) stand between DOUT and the capture register, which
the plan's budget allows and the sign-off times.

Current state
-------------

Release 1.7 is current: its nine revisions replace the layouts of releases 1.1 to 1.6,
with the same names, functions, outlines and pins. Every revision gives ``SIGNOFF PASS``
with the release bars, and the own checks that fail are listed in ``signoff/pending`` and
below. The checkout no longer rebuilds the layouts of releases 1.0 to 1.6, whose RTL it
has changed; each release's commit does.

Open items
----------

These items stay open in the current release, 1.7. Every revision gives ``SIGNOFF PASS``
with the release bars, and the own checks that fail stand in ``signoff/pending``. Where an
item names releases 1.1 to 1.6, it holds for their revisions in release 1.7 too.

Own checks that fail:

- Utilization: ``base-eco`` 42.05% and ``fast`` 42.03% against 42% in release 1.0's
  frozen die, ``deep`` 42.05% against its window's 42.0%, ``lp-strip`` 48.05% against
  48%, and ``compact`` 60.03% against its window's 60.0%, by 3,132, 2,081, 2,833, 2,876
  and 1,451 um2 of cells. The die of ``base-eco`` and ``fast`` is the chip's slot, and
  the others would need their outlines frozen again (release 1.7).
- Utilization of release 1.0's base laid out from the current RTL: 42.20% against 42%, by
  12,605 um2 of cells, in its own step ``floorplan``. The same cells would fill 48.27% of
  the strip outline, and the strip revision's own layout reads 47.86%. The pin comparison
  (own step ``handoff``) of every revision that compares with that base also judges its
  utilization (run record *Release 1.0's outlines from the current RTL*).
- The enable latch of the bridge's read-data clock gate in ``lp``, ``lp-strip`` and
  ``compact`` lies 0.319, 0.441 and 0.476 ns ahead of its launch register at slow, and
  0.214 ns in ``compact`` at fast, against the 0.2 ns of the crossing check. A gate's
  latch is clocked ahead of the 32 flops below it, and the path loses only setup time,
  which the sign-off times (release 1.7).
- Two SRAM clock leads of ``strip-eco`` read 0.810 ns (``u_bins.g_bank[5]``) and 0.801 ns
  (``u_engine.u_segment.g_bank[2]``) at slow, against the plan's window of 0.5 to 0.8 ns.
  The routed repair of the leads is enabled for the power revision's outlines only
  (release 1.7).

For the chip:

- The DRC decks ran without a density check, so the chip's fill and density run must
  cover the block (every release).
- The SRAMs are the kit's black boxes in DRC and LVS, so their insides are checked only
  by the kit (every release).
- The IR figure counts the block's own grid only, fed from the TopMetal2 crossings of the
  integration notes, and the chip's grid comes on top (every release).
- The power check counts no glitch power, so the figures and the power goals of releases
  1.5 and 1.6 leave out any power of glitches on the gated clocks and in the datapath
  (every release).
- The release runs ran the kit's main DRC deck (590 rules), because the sign-off leaves
  the extra rules out of a release of over 10,000 cells. All 862 rules ran with 0 markers
  on the layouts of releases 1.0 to 1.6, in the runs that each release's section names,
  and were not run on the layouts of release 1.7.
- The compact outline's gaps beside the macro columns carry hard placement blockages,
  where the plan names soft ones, because the placer did not keep logic out of soft ones.
  No repeater, clock buffer or hold cell is placed there either (release 1.6).

For the netlist and its verification:

- A clock gate's enable includes the synchronous reset only where a register behind it
  has a reset, because a reset term would make a register without one load in reset
  cycles where release 1.1 holds it (releases 1.5 and 1.6).
- The locked testbench misses six mutants of release 1.5's RTL (*Power recovery by clock
  gating*, section *Mutants*), because they change behaviour that the block never shows at
  its ports. Unit tests of their units kill five of them, and mutant 99 is proved equal to
  release 1.5 at the lanes' ports under three assumptions about one lane's products. That
  mutant 9 changes only the bin clock at the block's ports rests on reasoning (releases 1.5
  and 1.6).
- The unit equivalence holds ``scan_en`` low, cuts the SRAMs and the unchanged lane and
  has no delays, so scan shift through the gates and glitches on the gated clocks are
  left to the scan flush and to timing (releases 1.5 and 1.6).
- The sign-off's RTL check rests on random cycles for the lane accumulator bits, which it
  notes as not a full proof (every release).
- The SAT tests judge a START or ABORT only within its write's window (29 edges), no
  mutant fell on the SAT patch, the tapped carries rest on the equivalence check, and the
  254 unused spares are tied and counted but not tested (release 1.4).
- The derivative's mutant that cuts the bin write address to 9 bits is killed only by the
  bin store's unit test, an own step (releases 1.3 and 1.4).
- Releases 1.0 to 1.2 are synthesized against the kit's newer cell Liberty, so they map
  against slower cells than the flow and sign-off time with (section *Scope of the
  figures*).
- In the 512x64 read path of releases 1.0 to 1.2, two gates (the capture register's load
  enable) stand between DOUT and the capture register, which the plan's budget allows and
  the sign-off times.
