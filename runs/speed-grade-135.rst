Speed grade 135 MHz closure
===========================

Release 1.2 closes both revisions with ``core_clk`` at 7.40 ns and ``ctrl_clk`` at
14.80 ns, in release 1.0's dies and pins. The budget is derived in the plan's section
*Speed grade 135 MHz*. This record gives the runs in order: the re-timing of release
1.1, then each layout run of the grade with its path classes, area and what the next
run changed.

Path classes
------------

``fast/path_classes.py`` sorts the endpoints of a timing run by class, first match
wins:

================  ================================================================
Class             Paths
================  ================================================================
``sram_dout``     from an SRAM's clock pin: the clock-to-DOUT capture
``bin_rmw``       start and end in the bin store: its read-modify-write
``lane_energy``   from or to the lanes, the first stage or the energy unit
``sram_input``    into an SRAM input, against the SRAM's leading clock
``port``          from or to a port
``crossing``      between ``core_clk`` and ``ctrl_clk``
``other``         the rest, named by start and end unit
``hold``          every hold miss, at either corner
================  ================================================================

Re-timing of release 1.1
------------------------

``make fast-retime`` (``fast/retime.sh``) times the routed release 1.1 layouts again at
the grade's clocks, in OpenROAD, one corner a session, with the database and the
extracted parasitics of the release 1.1 sign-off runs and sign-off's own settings (OCV
with the common clock path credited, recovery, removal and clock gating checks). At
8.51 ns the same script reads +0.953 ns setup and +0.056 ns hold on the base, the
figures of release 1.1's sign-off, so the two agree. At 7.40 ns:

================  =========================  =========================
Class             Base, failing (worst ns)   Strip, failing (worst ns)
================  =========================  =========================
``sram_dout``     0 (+0.150)                 0 (+0.126)
``bin_rmw``       3 (-0.157)                 3 (-0.085)
``lane_energy``   5 (-0.110)                 1 (-0.028)
``sram_input``    0                          0
``port``          0                          0
``crossing``      0                          0
``other``         6 (-0.102), bin store      0
                  to peak search
``hold``          0 (+0.056 at fast)         0 (+0.075 at fast)
Setup WNS, TNS    -0.157 ns, -0.81 ns        -0.085 ns, -0.22 ns
================  =========================  =========================

The base's worst path runs from the bin store's ``rd_word`` through 26 levels of adder
logic into ``din_q`` (release 1.1's sign-off report at 8.51 ns). On its way, an
``a21o_2`` drives 269 fF (0.74 ns) and an ``inv_1`` behind it 143 fF (1.09 ns), which
repair at the grade's clock can buffer. No SRAM, port or crossing path fails, and hold holds at
both corners.

The same script on the grade's own layouts agrees with sign-off on register paths. On
port paths it can read less: on the first strip run it gave +0.115 ns for ``pk_ready``
where sign-off gave +0.229 ns, because it picks the register whose clock arrival sets
the port reference for itself, before the parasitics are read. The figures below are
sign-off's (``signoff run ... --only slack,clocks,electrical``), and the class tables
count the endpoints within 0.30 ns.

Where the area comes from
-------------------------

The strip's cap leaves 886,870 um2 of standard cells. ``fast/area_classes.py`` on the
routed netlists counts the classes below (antenna diodes, which are not in the netlist,
are left out):

========================  =================  =================  =================
Class (um2)               Release 1.0 base   Grade, base run 1  Grade, base run 2
========================  =================  =================  =================
Flops                     449,247            449,605            449,666
Logic                     264,603            276,110            276,304
Buffers and inverters     85,647             81,977             81,430
Ties                      30,380             30,460             30,460
Clock                     28,526             30,571             30,687
Hold cells, SRAM inputs   12,082 (1,152)     6,701 (741)        4,518 (515)
Hold cells, scan data     5,160 (666)        6,817 (850)        6,780 (842)
Hold cells, other         5,403 (589)        2,627 (272)        2,442 (260)
Total                     881,049            884,867            882,288
========================  =================  =================  =================

Synthesis at 7.40 ns (``make fast-synth``) gave 40,971 cells by its own report (40,956 by
sign-off's count) against 41,222 at 8.51 ns, and repair added about 11,500 um2 of logic. The SRAM-input hold cells paid for it: a
higher SRAM clock lead meets the SRAMs' input hold with the flip-flops' own clock-to-Q.

Base, run 1
-----------

The grade's netlist on release 1.0's floorplan, pins and grid, with the SRAM window
first set to 0.75 to 1.0 ns at slow and an aim of 0.93 ns. An SRAM clock was moved up
its tree only when its lead was under 0.75 ns, as release 1.0 moved those under 0.5 ns.

- Sign-off slack: setup +0.227 ns (``pk_ready`` to the report queue), hold +0.070 ns
  at fast (``din_q`` to an SRAM's ``A_DIN``). No class fails. Electrical and clocks
  pass.
- Cells 884,986 um2 by the floorplan check, 1,884 um2 under the cap (48.0% after the
  strip).
- The hold cells on SRAM inputs sat on the SRAMs with the lowest leads. Counted by the
  SRAM input pin behind each chain of them, five bin-store SRAMs at 0.78 to 0.82 ns had
  463 pins and the segment store at 0.81 to 0.85 ns 226, while banks 0, 2 and 5 at
  0.92 ns had 34.

Base, run 2
-----------

An SRAM clock under 0.90 ns now moves up its tree, and buffers bring it back to the aim
of 0.96 ns. A move or a buffer steps a lead by 0.1 to 0.4 ns, so the leads came out at 0.85
to 0.96 ns on placement estimates.

- Sign-off slack: setup +0.259 ns, hold +0.049 ns at fast. No class fails; the nearest
  are three lane paths (+0.259 ns), three port paths (+0.269 ns) and two from the bin
  store to the peak search (+0.287 ns).
- Cells 882,386 um2, 4,484 um2 under the cap (47.9%). The SRAM-input hold cells fell from
  741 to 515 (-2,183 um2).
- On the extracted layout, ``make clock-insertion`` read SRAM leads of 0.845 to
  1.128 ns at slow and 0.353 to 0.468 ns at fast, and ctrl minus core within 0.082 ns at
  the crossings. With the window's first high end of 1.1 ns the check failed on one SRAM
  (bank 8, 1.128 ns), which routing had moved from its placement estimate. The plan's
  section *Speed grade 135 MHz* derives the high end again from the setup of SRAM inputs
  (4.8 ns left at 1.2 ns; this run's worst SRAM input path keeps +3.465 ns) and DOUT hold
  at fast, and sets it to 1.2 ns. The layout does not change with it.

Strip, run 1
------------

The settings of base run 2 on the strip outline.

- Sign-off slack: setup +0.229 ns (``pk_ready``), hold +0.049 ns at fast. No class
  fails.
- Cells 881,114 um2, 5,756 um2 under the cap (47.9%).
- SRAM leads 0.770 to 0.994 ns at slow and 0.360 to 0.434 ns at fast, ctrl minus core
  within 0.094 ns.

The window check was seen to fail twice: at the first high end of 1.1 ns on base run 2
(above), and with the least lead at fast raised to 0.40 ns on the same layout
(``make clock-insertion ... PSCH_SRAM_LEAD_FAST=0.40``: 10 of 15 SRAMs under 0.40 ns,
verdict FAIL).

Path classes after the runs
---------------------------

``fast/retime.sh`` on the layouts and parasitics of the record runs below, with every
endpoint within 2.0 ns listed (``RETIME_NEAR=2.0``), gives each class's worst slack at
7.40 ns. No endpoint fails. The SRAM input paths keep more than 2.0 ns.

================  =========================  =========================
Class             Base, worst (ns)           Strip, worst (ns)
================  =========================  =========================
``sram_dout``     +0.453                     +0.438
``bin_rmw``       +0.517                     +0.372
``lane_energy``   +0.259                     +0.306
``sram_input``    over +2.0                  over +2.0
``port``          +0.269                     +0.115 (sign-off +0.229)
``crossing``      +1.569                     +1.276
``other``         +0.287                     +0.562
``hold``          +0.056 at fast             +0.062 at fast
================  =========================  =========================

Against the re-timing of release 1.1, the DOUT captures gained 0.30 ns in the base
(+0.150 to +0.453 ns) and the bin store's read-modify-write 0.67 ns (-0.157 to
+0.517 ns), from the higher SRAM lead and from synthesis and repair at 7.40 ns. The
strip's port figure is the script's, which reads port paths lower than sign-off
(section *Re-timing of release 1.1*). The script's hold figures are 7 and 13 ps above
sign-off's +0.049 ns; sign-off's are the ones that count.

Pictures
--------

``runs/psch-fast-placed.png`` and ``runs/psch-fast-strip-placed.png`` show the placed
cells of base run 2 and strip run 1, and ``runs/psch-fast-routed.png`` and
``runs/psch-fast-strip-routed.png`` their routing (Metal2 to Metal5 and the TopMetal1
supply straps), written by ``make picture`` and ``make picture-final``; the same
commands on the release runs' layouts wrote the same files byte for byte. The logic band
fills the north, the five segment-store SRAMs lie in the north-east, and the bin banks'
channel logic sits in the rows between the bin SRAMs, as in release 1.0; the base keeps
its empty strip in the south. Routing is densest over the logic band and in the
channels, and the global route left an overflow of 3 (base) and 4 (strip) with no
violation after detailed routing.

Record runs
-----------

At 5814971, in an empty build folder, ``make signoff FLOW_VARIANT=fast
SIGNOFF_ARGS=--record`` and then ``FLOW_VARIANT=fast-strip`` rebuilt release 1.0's
layouts (their routed netlists kept the digests of the release 1.0 record), synthesized
the grade and laid out both revisions, with the same figures as base run 2 and strip
run 1 above (the layouts of those runs were not kept to compare their files).
Both gave ``SIGNOFF FAIL``, 28 passed, with the same two failures: ``power`` and
``ir``. The bench's workload run, which gives the activity for power, ran at its
default period of 8.51 ns, and the power check fails a workload whose clock differs
from the mode's (``period/core_clk``); IR drop needs that power. Every other check
passed, the DRC with all 862 rules (the extra rules included), LVS, frozen and goals
among them, and every own step passed.

The bench takes the period as a plusarg, so the grade's configuration now names the
workload run with ``+period_ns=7.40`` (``[power] workload``; the bench runs
``ctrl_clk`` at twice it). With that change, committed as a96ff7b, ``signoff run ...
--only power,ir --record`` on the same layouts passed both checks: 59.92 mW in the base
and 59.95 mW in the strip, against 50.9 and 51.2 mW of release 1.1 at 117.5 MHz, and a
static drop of 0.061% on VDD and 0.058% on VSS in the base, 0.061% and 0.080% in the
strip.

Release runs
------------

At a96ff7b, from an empty build folder, the release runs gave ``SIGNOFF PASS psch-fast:
31 passed`` and ``SIGNOFF PASS psch-fast-strip: 31 passed``, with every own step passed
and the record check within the rows of the record runs. Their synthesized netlist,
routed netlists and DEFs equal the record runs' byte for byte. *Pinyon-PSCH release 1.2*
gives the verdicts, figures and digests.
