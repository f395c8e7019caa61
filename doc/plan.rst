Pinyon-PSCH design plan
=======================

Pinyon-PSCH finds UMTS slot timing during cell search. It correlates the incoming
sample stream with the primary synchronization code, applies four frequency-error
hypotheses, accumulates energy for every sample position of the slot over a dwell of
1 to 60 slots, and reports the eight strongest peaks to the search controller. The
block is one flat level, ``psch``, in IHP SG13G2 at 117.5 MHz, with 15 SRAMs and
about 30,000 cells. It is delivered in two outlines, the base and the strip
revision. This plan is the block's specification. What is seen at the ports and
registers is specified in the interface document, *Pinyon-PSCH interface*.

The code facts come from 3GPP TS 25.213, *Spreading and modulation (FDD)*, section
5.2.3.1. The primary code is (1+j) times the chip sequence
<a, a, a, -a, -a, a, -a, -a, a, a, a, -a, a, -a, a, a>, with
a = <1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1>. The outer signs are
b = <1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1>. The (1+j) factor is a
constant phase and gain, so the design drops it. A slot is 2,560 chips, which is
5,120 samples at two samples per chip.

Names
-----

==========================================  ===============================================
Item                                        Name
==========================================  ===============================================
Level, top module, sign-off configuration   ``psch``
Revisions (configuration variable variant)  ``base``, ``strip``; release 1.1: ``base-eco``,
                                            ``strip-eco``; release 1.5: ``lp``, ``lp-strip``
Clocks (SDC name equals port name)          ``core_clk`` 117.5 MHz (8.51 ns),
                                            ``ctrl_clk`` 58.75 MHz (17.02 ns)
Resets (active low, synchronous)            ``core_rst_n``, ``ctrl_rst_n``
Modes                                       ``func``, ``shift``
Sizing parameter                            ``LANES`` in ``psch_pkg``
==========================================  ===============================================

Data flow
---------

The engine takes one sample per *frame* of F = ceil(32 / LANES) core cycles (8 with
four lanes, 11 with three, 6 with six). The line rate, 7.68 MS/s, allows 15.3 core
cycles a sample, so the engine keeps up with margin and the input FIFO only absorbs
the resampler's bursts.

Slot position
~~~~~~~~~~~~~

Every valid sample at the input pins has a slot position ``pos``: the number of
valid samples seen since the end of core reset, taken or dropped, modulo 5,120. The
first sample after reset has position 0. The position is counted ahead of the FIFO
and travels through the FIFO with its sample, so a dropped sample leaves a gap in the
positions that the engine sees and never shifts later positions. The sample phase is
``pos mod 32`` (5,120 is a multiple of 32), and the bin address, the first-slot,
last-slot and last-position flags are all derived from the same ``pos``.

Units and pipeline
~~~~~~~~~~~~~~~~~~

1. **Sample input** (``psch_sample_input``). Registers at the west pins, the position
   counter, an 8-entry FIFO of {I, Q, pos} and the frame timer. The frame timer takes
   the oldest waiting sample at the later of the cycle after it was written and F
   cycles after the previous take. A sample that arrives while 8 samples wait and none is
   taken in that cycle is dropped. A drop sets the sticky OVERFLOW bit, cancels a
   dwell that has not finished accumulating (see *Dwell control*) and restarts the
   warm-up.

2. **First stage** (``psch_first_stage``). A 31-sample delay line of 8-bit I/Q and a
   pipelined 16-tap sum with taps two samples apart,
   p[n] = sum over i of a[i] x[n - 2(15 - i)], 12 bits per rail. The partial lies in
   [-2042, 2038]. It is rounded to 9 bits per rail, r = (p + 4) >> 3 (arithmetic
   shift, so round half up) saturated to [-256, 255], and stored as an 18-bit word
   {Q[8:0], I[8:0]}.

3. **Segment store** (``psch_segment_store``). Five RM_IHPSG13_1P_64x64 SRAMs. The word
   address is the sample phase (address bit 5 is 0; words 32 to 63 are unused). Let
   the partial of age g be p[n - 32g]. SRAM s holds ages 3s+1, 3s+2 and 3s+3 in bits
   17:0, 35:18 and 53:36; bits 63:54 are written 0. In each frame every SRAM is read
   once and written once at the same address, in fixed cycles of the frame, with the
   word shifted by one age: the current partial goes into SRAM 0 bits 17:0, each age
   moves up one slot, and age 15 is discarded. A read and a write never share a
   cycle. The 270-bit read word and the current partial give the 16 segments:
   segment k (k = 0 to 15) is the partial of age 15 - k, so segment 15 is the
   current partial.

4. **Warm-up**. ``warm`` rises at the edge that writes into the FIFO the 512th sample
   since the end of core reset or the last drop, and a drop clears it. Each FIFO entry
   keeps the value of ``warm`` at its write. START is accepted only while ``warm`` is 1,
   and the dwell starts only on a sample written with ``warm`` at 1, which follows at
   least 512 samples written since the last drop. Up to eight samples written before
   ``warm`` rose can still wait in the FIFO when START is accepted, and one of them at
   pos = 0 does not start the dwell. The oldest sample that a correlation reaches is 510
   samples back, so no correlation of a dwell spans a drop and no stale or uninitialised
   store word reaches a bin.

5. **Rotation lanes** (``psch_lanes``, ``psch_lane``). Per sample there are 32 lane
   operations o = 0 to 31, with segment k = o / 2 (integer division) and magnitude
   m = o mod 2. Lane l runs operations o = t * LANES + l in frame cycles t = 0 to
   F - 1 (o < 32). An operation takes segment k with its outer sign applied,
   s = b[k] * segment k, and the table entry (c, d) for (m, k), and forms both signs
   of the frequency at once with four 9 x 12 signed multipliers:

   ==============  ==========================  ==========================
   Product         In-phase rail               Quadrature rail
   ==============  ==========================  ==========================
   s (c - jd)      sI c + sQ d                 sQ c - sI d
   s (c + jd)      sI c - sQ d                 sQ c + sI d
   ==============  ==========================  ==========================

   For m = 0 the first row adds into hypothesis h2 (+1.5 kHz) and the second into h1
   (-1.5 kHz). For m = 1 the first row adds into h3 (+4.5 kHz) and the second into h0
   (-4.5 kHz). Each lane accumulates its four hypotheses, and an adder tree sums the
   lanes once a frame to C_h, 26 bits per rail (the largest magnitude is 2^24, so no
   sum can overflow). Multipliers have two pipeline stages. Each lane has its own
   clock gate, open while a dwell sample is in the lane pipeline.

6. **Rotation table**. 32 registers in the core domain, one per (m, k), at table index
   16m + k: cos c and sin d as 12-bit signed values with 2048 = 1.0. The largest
   entry is 2047, because 2048 does not fit, and software and the model clamp to it.
   Software programs c = round(2048 cos theta) and d = round(2048 sin theta), each
   clamped to [-2048, 2047], with theta = 2 pi f_m k T, f_0 = 1.5 kHz, f_1 = 4.5 kHz
   and the segment period T = 16 chips = 4.1667 us. The hypotheses are h0 = -4.5,
   h1 = -1.5, h2 = +1.5 and h3 = +4.5 kHz.

7. **Energy** (``psch_energy``). Each rail of C_h is shifted right arithmetically by
   CONFIG.SHIFT, saturated to 16-bit signed, squared and summed, and the sum is
   saturated to 65,535: E_h = min(v_I^2 + v_Q^2, 65535). One squarer pair serves the
   four hypotheses in turn.

8. **Bin store** (``psch_bin_store``). Ten RM_IHPSG13_1P_512x64 SRAMs. The word of
   position pos lies in bank pos / 512 at address pos mod 512 and holds the four
   hypotheses, h in bits 16h+15:16h. For each dwell sample the bin store reads the
   word of its position, adds the four energies with 16-bit saturation, and writes
   it back, in fixed cycles relative to the energy. In the first slot of a dwell the
   read value is replaced by 0. A position repeats only after 5,120 samples, so there
   is no read-after-write hazard. Every SRAM input is driven by a register in its own
   pair's channel, and every DOUT bit is captured by a register with no logic
   between, enabled only for the active bank. The two banks of a pair (2p, 2p + 1)
   are muxed in their channel, and one registered 64-bit bus per pair climbs a column
   channel to the accumulator. The bin path has its own clock gate, open from START
   until the search ends.

9. **Dwell control** (``psch_dwell_control``). START is accepted only in the idle
   state, with the block warm and DWELL_LEN in 1 to 60. The dwell is then armed, and
   its first sample is the first sample with pos = 0, written into the FIFO with
   ``warm`` at 1, that the engine takes at or after the edge that accepts START. A
   sample belongs to the dwell if the state after its take T is ARMED (position 0) or
   RUNNING and no ABORT or drop returns the state to IDLE at T + 1. The dwell runs for
   DWELL_LEN slots. Every sample carries first-slot, last-slot and last-position flags
   down the pipeline, and accumulation ends with the bin write of position 5,119 of
   the last slot. The bin store registers that write at edge W, 31 edges after the
   edge that takes its sample from the FIFO. ABORT is accepted while the dwell is
   armed or accumulating and ends it with no reports. A sample drop while the dwell is
   armed or accumulating cancels it in the same way.

10. **Peak search** (``psch_peak_search``). After the last bin write the search reads
    the whole bin store up to eight times, one position a cycle. Each position gives
    one candidate: its strongest hypothesis, the lowest h on a tie. The first pass
    also sums all 20,480 bins into the 31-bit noise sum. Each pass takes the
    strongest candidate whose position lies at least 2 from every peak already taken,
    counted cyclically modulo 5,120 (so 5,119 and 0 are neighbours); on equal energy
    the lowest position wins. A candidate becomes a peak if
    E x 20,480 x 256 > sum x FA, with FA a 16-bit factor with 8 fraction bits (the
    noise floor is the mean bin, sum / 20,480). The search stops after eight peaks,
    or at the first pass whose best candidate fails the threshold. The peaks are
    therefore the greedy choice of the strongest candidates at least two samples
    apart, in descending energy. The bin clock stays on until the search ends.
    Counted from the last bin write at edge W, the state is SEARCHING from W + 2,
    and the first pass starts at W + 3. It takes 5,144 core cycles, 16 more
    than each further pass (5,128) because it also multiplies the noise sum by FA. A
    search of n passes (the number of peaks plus one, at most eight) ends at
    W + 5,147 + 5,128 (n - 1). Every report of the dwell is loaded at the next edge,
    which presents the first one: W + 5,148 with no peak, W + 41,044 with eight.

11. **Reports** (``psch_report``). Peaks leave in the order found as ``pk_data`` =
    {last, h[1:0], pos[12:0], E[15:0]} under valid/ready. With no peak above the
    threshold one report with last = 1 and all other fields 0 is sent. The transfer
    of the report with last = 1 at edge R registers ``report_done``, which sets DONE
    at R + 1.

12. **Through bus** (``psch_through``). Two stages of 112 registers on core_clk, with
    no reset and no clock gate, never merged or retimed: exactly two cycles from
    ``thru_in`` to ``thru_out``. It runs during either reset.

13. **Control** (``psch_axil_bridge`` on ctrl_clk, ``psch_registers`` on core_clk).
    The AXI4-Lite slave bridges each access to the core-domain register file; every
    setting, the rotation table and every status bit live in the core domain. The
    ctrl domain holds only the bridge and the ``irq`` register.

SRAMs and clock gates sit behind wrappers (``psch_sram_64x64``, ``psch_sram_512x64``,
``psch_clock_gate``). The SRAM wrappers tie BIST_EN and the BIST inputs to 0, A_DLY to
1 and the bit masks to all ones. The clock gate is sg13g2_slgcp_1 with its test enable
on ``scan_en``.

Dwell states
~~~~~~~~~~~~

===========  ======================================================  ================================
State        Meaning                                                 Left at
===========  ======================================================  ================================
IDLE         no dwell; START may be accepted                         START accepted
ARMED        START accepted, waiting for the first dwell sample      T + 1 of the first dwell sample
RUNNING      dwell samples enter the engine                          T + 1 of the last dwell sample
DRAINING     the last samples pass the pipeline to their bin writes  W + 2 of the last bin write
SEARCHING    the peak search reads the bin store                     W + 5,148 + 5,128 (n - 1),
                                                                     where the first report is
                                                                     presented
REPORTING    reports wait for ``pk_ready``                           R + 1 of the last transfer
===========  ======================================================  ================================

T is the edge that takes the sample from the input FIFO, as in *Pinyon-PSCH interface*,
section *STATUS bits*.

ABORT or a drop returns ARMED, RUNNING and DRAINING to IDLE with no report.
``aborted`` is registered at the edge that returns the state to IDLE and sets ABORTED
one edge later. An ABORT is decided on the state in the cycle before its decision edge
(*Pinyon-PSCH interface*, section *AXI4-Lite behaviour*) and returns the state to IDLE
at that edge, so one decided at W + 2 or earlier is accepted. A drop returns it two
edges after the edge p that presents the dropped sample at the pins, if the state is
ARMED, RUNNING or DRAINING in the cycle before p + 2. A sample dropped at or before W
therefore cancels the dwell, and a later one leaves the search to run. In SEARCHING
and REPORTING the dwell's samples are all in the bins, so a drop only restarts the
warm-up, and ABORT is refused. Once ``pk_valid`` is high it stays high, with the same
data, until ``pk_ready``.

Number formats
~~~~~~~~~~~~~~

==================  ============  ========================================================
Quantity            Format        Range or rule
==================  ============  ========================================================
Sample I, Q         s8            [-128, 127]
First-stage sum     s12           [-2042, 2038]
Stored partial      s9 per rail   (p + 4) >> 3, saturated to [-256, 255]
Table entry c, d    s12           2048 = 1.0, largest 2047
Product             s21           9 x 12 signed
C_h                 s26 per rail  at most 2^24 in magnitude
Energy E_h          u16           min(v_I^2 + v_Q^2, 65535), v = sat16(C_h >> SHIFT)
Bin                 u16           saturating sum over the dwell
Noise sum           u31           sum of the 20,480 final bins
FA                  u8.8          threshold E x 5,242,880 > sum x FA (47-bit compare)
==================  ============  ========================================================

Input bursts
~~~~~~~~~~~~

The frame timer takes a sample at the later of the cycle after it was written and F
cycles after the previous take. The resampler's burst contract follows from that: in
any W consecutive core cycles it sends at most 8 + ceil((W - 1) / F) samples. With
F = 8 that allows a burst of 10 samples on consecutive cycles into an empty FIFO, and
an eleventh sample on the next cycle is dropped. The looser bound 8 + ceil(W / F)
does not hold: 11 samples in 17 cycles at F = 8 can meet it and still lose the last
one.

Clocks and resets
-----------------

``ctrl_clk`` is divided by two from ``core_clk`` outside the block, and its rising
edges coincide with every other rising edge of ``core_clk`` at the block's pins. The
two are ports, so each AXI4-Lite port is timed on the clock that samples it. Paths
between the domains are ordinary single-cycle paths of 8.51 ns, timed by STA in both
directions. There is no synchronizer and no asynchronous input.

The chip must deliver the two clock edges within 0.15 ns of each other at the pins,
in either direction. That skew is added to the uncertainty of every path between the
two clocks (setup 0.40 ns, hold 0.20 ns), and the integration notes carry it as a
check of the chip's own timing run, because the block's timing views do not describe
its internal paths between the clocks.

Each AXI access crosses as a request toggle with its address and data held stable,
and the core answers with an acknowledge toggle and its response (OKAY or SLVERR).
The core alone decides whether a command or write is accepted, on its own state in
the cycle that it sees the request, and the B or R response waits for that verdict. A
toggle flips at most once per ctrl cycle. Events for ``irq`` cross as a level made
from the core-domain sticky bits.

Each reset clears only its own domain. Each is registered at the pin and fanned out
as a synchronous reset. A toggle receiver loads the sender's current toggle value
while either domain's registered reset is asserted, so a reset of one domain alone
never creates a false command, acknowledge or event. A ctrl reset alone leaves a
running dwell untouched, because its settings live in the core domain.

Minimum reset lengths:

==============  ====================  =========================================================
Reset           Minimum length        Reason
==============  ====================  =========================================================
``core_rst_n``  4 core_clk cycles     the registered reset must reach a ctrl_clk edge after the
                                      acknowledge toggle has been cleared (3 cycles), plus one
                                      cycle of margin; the FIFO and pipeline valids clear in one
``ctrl_rst_n``  2 ctrl_clk cycles     the core must see the registered ctrl reset after the
                                      request toggle has been cleared
==============  ====================  =========================================================

Timing budget
-------------

At the slow corner with 5% OCV and 0.25 ns setup uncertainty a core stage has about
7.8 ns. The 512x64 SRAM's clock-to-DOUT is 6.4 ns (6.7 ns derated), so its DOUT is
registered next to the pin with no logic between. The 64x64's is 5.2 ns. The SRAMs
also need about 1.05 ns of hold on A_DIN at the slow corner (0.41 ns at fast). Every
SRAM clock pin is therefore driven 0.5 to 0.8 ns ahead of its channel registers,
which serves both the read path and input hold. Hold repair that remains is budgeted
at up to 2,000 delay cells. The ctrl tree's insertion delay is matched to the core
tree's within 0.2 ns at the launch and capture registers of every path between the
clocks. A clock gate's enable latch is the exception: it is clocked ahead of the
registers below the gate by the gate and its subtree, so the power revision's read-data
gate in the bridge stays further ahead of its core launch register, which costs that
enable path setup time only. Sample input registers sit at the west
pins (4.9 ns after the 3.4 ns budget), and report outputs leave from registers under
the north pins (4.0 ns). The through bus has 4.5 ns from the west pins to stage 1, a
full cycle from stage 1 to stage 2, and 4.5 ns from stage 2 to the east pins, so
stage 1 is placed near 0.3 W and stage 2 near 0.7 W.

The tree builder aims at neither of the clock targets, so the flow sets both after
the tree and ahead of timing repair. A chain of ``sg13g2_buf_4`` next to the
``ctrl_clk`` pin delays the whole ctrl tree until ctrl minus core at the crossing
registers reaches -0.15 ns or above on placement estimates, since routing makes the
chain 0.10 to 0.16 ns slower than those estimates, and an SRAM whose clock leads its channel
registers by more than 0.7 ns gets one buffer at a time in front of ``A_CLK``. Both
are judged at the slow corner. ``make clock-insertion`` checks both targets again on
any saved stage, at both corners for the crossings, and fails on a miss. The SDC
sets no slew limit on clock paths, so the libraries' limits apply there as on every
other net and no separate clock-slew check is needed.

Sizing
------

The first synthesis of the whole block counted the cells for each value of
``LANES`` (flat netlist at the slow corner, buffers and tie cells included):

=====  ======  =========  ==========================
LANES  Cells   Registers  Sample interval (cycles)
=====  ======  =========  ==========================
3      41,366  7,069      11
4      46,440  7,530      8
5      53,198  8,203      7
6      58,847  8,683      6
=====  ======  =========  ==========================

No value comes near the planned 30,000 cells, so the function stays whole and
``LANES`` is 3, the nearest. With three lanes the count by unit is as follows
(cells without buffers and tie cells, from the synthesis with every module kept):

====================  ======  =========  ===========
Unit                  Cells   Registers  Area (um2)
====================  ======  =========  ===========
Rotation lanes        17,565  2,042      250,806
First stage           2,827   602        49,679
Energy                1,293   173        18,912
Segment store         857     299        19,546
Engine control        245     84         5,416
Bin store             5,705   1,535      112,004
Register file         3,798   915        69,855
Peak search           3,121   503        49,311
Sample input          1,129   318        23,037
Reports               1,004   255        19,218
Through bus           224     224        10,974
AXI4-Lite bridge      402     103        7,508
Dwell control         100     14         1,504
Top                   116     2          882
Total                 38,386  7,069      638,650
====================  ======  =========  ===========

The flat netlist has 41,473 cells in all, 3,070 of them buffers. The lanes hold
most of the logic: each holds four 9 x 12 multipliers with two pipeline stages, the
accumulators of the four hypotheses and the selection of 11 segments and table
entries. The plan's estimate of 0.6 to 0.8 mm2 of cell area after the tree and
repair becomes about 0.95 mm2 (667,000 um2 at synthesis, plus scan and 20% for the
tree and repair), and the outline follows from that figure.

The planned size is therefore corrected to the block at ``LANES`` 3: 41,458 cells at
synthesis (buffers and tie cells included, as the sign-off's size check counts the
netlist of the frozen RTL), of which 38,386 are logic by unit as in the table above,
against the requirements' estimate of about 30,000 cells, 1.38 times that estimate.
The specification's limit ``cells = 60000`` is a ceiling, twice the estimate, since
synthesis settings alone move the count by about half. The sign-off command reads that
figure as its planned size and allows 1.5 times it (90,000 cells); the block lies under
either figure.

Floorplan
---------

Macro area is 5 x 50,490 + 10 x 150,102 = 1,753,000 um2. Both revisions use the
chip's frame, in which the north edge stays put: the base die is (0, 0) to (W, H) and
the strip die (0, S) to (W, H), with S the multiple of the row height that brings
utilization to 48%. From north to south:

- **Logic band**: the AXI slave and the register file under the ``s_axil_*`` pins, and
  below them the datapath in data-flow order from west to east. The through bus runs
  straight across this band with no macro in its path.
- **Macro field**: three columns 784 um wide with vertical channels of about 200 um.
  Rows are paired face to face (the lower row MX), so both pin edges face one shared
  horizontal channel of 160 um. The upper pair holds bin pairs 0 and 1 in the west and
  centre columns and the segment store in the east column; the lower pair holds bin
  pairs 2, 3 and 4. Only Metal5 crosses a macro, so every vertical bus uses the
  column channels. Soft placement blockages keep cells out of the mouths where the
  pin channels open into the column channels, and out of the channel between the
  west and centre columns beside the back-to-back banks, which carries the bin
  store's buses between the two pairs.
- **Strip** (S): standard-cell rows only in the base, with no macro and no pin. West
  and east pins lie at least 50 um above the strip line.

Outline
-------

The outline is frozen at the routed cell area of the first full pass of the base
(run "First full pass" in the run records), set in the flow as
``FLOORPLAN_CELL_AREA``:

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
Standard cells, routed (no fillers)    884,261 um2
SRAMs                                  1,753,470 um2
Total                                  2,637,731 um2
Core at 42%                            2,637,731 / 0.42 = 6,280,312 um2
Core width at 1.6 : 1                  sqrt(1.6 x 6,280,312) = 3169.9 um
Core, rounded up to sites and rows     3170.40 x 1984.50 um (6,605 sites, 525 rows)
Die, with margins of 10.08 and 11.34   3190.56 x 2007.18 um (1.59 : 1)
Utilization of the base                41.9%
=====================================  =========================================

The strip takes whole rows off the south edge. The core height that gives exactly
48% is 2,637,731 / (0.48 x 3170.40) = 1733.3 um, so the strip may remove up to
1984.50 - 1733.3 = 251.2 um, which is 66.4 rows. The strip is therefore 66 rows,
S = 249.48 um, and the strip revision's core of 3170.40 x 1735.02 um is at 47.9%.
West and east pins lie at least 50 um above the strip line. The routed base at this
outline measured 41.9% and, over the strip revision's core, 47.9%.

The strip revision starts from the same synthesized netlist as the base: one synthesis
serves both, and the strip revision runs the same flow in its own outline, with its
own placement, scan stitching, clock tree and routing. Each revision's routed netlist
is proved equal to that synthesized netlist by the sign-off's equivalence check (with
``scan_en`` at 0) and compared with the RTL by its RTL check, so the two revisions have
the same function through the netlist that they share. Their scan chains, stitched by
placement, differ in order. The strip revision's sign-off configuration also freezes
its ports and the shape, layer, edge and order of every pin against the base's routed
layout from the same build folder, so that a north, west or east pin that moved fails
its sign-off.

Power
-----

Metal1 rails, horizontal Metal5 straps, and vertical TopMetal1 straps as the block's
VDD and VSS pins. TopMetal2 belongs to the chip and is not drawn. Metal5 straps cross
each SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!) over each pin's extent.
The chip feeds the TopMetal1 pins from horizontal TopMetal2 straps at most 200 um
apart (*Pinyon-PSCH integration notes*, section *Power*), and the sign-off's IR-drop
analysis feeds the block only at those crossings.

Test
----

Full scan. Every flop is a scan flop, the through bus and SRAM capture registers
included. Eight chains, split between the two clock domains by flop count and never
mixing clocks, are stitched by placement. Clock gates open on ``scan_en``. In shift
mode both clocks run at 20 ns and the resets are held inactive.

Each mode treats ``scan_en`` as follows:

- Functional mode: held at 0 by case analysis. The chip holds it low in operation,
  so every flip-flop takes its functional data and every clock gate follows its
  enable; the functional period applies to those paths alone.
- Scan shift mode: left free and timed as a ``core_clk`` input with the shift budget
  (at most 40% and at least 0.5% of the 20 ns period), like the scan data. Its buffer
  tree to the 7,069 scan-enable pins and to the clock gates' test-enable pins is then
  signed off in setup and hold at the shift period, and with it the change from shift
  to capture and back. The functional paths are timed at 20 ns as well, since either
  value of ``scan_en`` can stand in this mode.
- The flow: free in its constraints, timed against the functional period, so that
  repair also sees the scan paths and the scan-enable tree.

RTL freeze
----------

The RTL is frozen at commit 2b970e5, the last change to ``rtl/``. The first full
pass to GDS and a whole sign-off run of the base called for no RTL change. From here
an RTL change needs a reason from a report, a review finding or a failing test, and
that reason goes into its commit message and the run records.

Release 1.1
-----------

Release 1.1 adds the WARM interrupt (*Pinyon-PSCH interface*, bit 4 of IRQ_STATUS and
IRQ_ENABLE) to both routed revisions of release 1.0 as an ECO, so the RTL, testbench,
constraints and layout scripts of release 1.0 stay as they are and still build it. The
RTL and bench changes are patches in ``eco/`` that make applies to a copy of the
sources. The sample input gives the register file ``warm_rise``, the condition under
which ``warm`` is set at the next edge, so that IRQ_STATUS.WARM rises at the same edge
as STATUS.WARM and the edit needs no register to find the rise.

The ECO script edits each routed layout of release 1.0 by hand, with the cells that the
patch's logic needs and no more:

- New cells take filler sites whose widths add up to exactly their own, in the rows
  nearest to the cells that they connect, so no start cell moves and no filler is added.
- The two flops take the nearest leaf of the ungated ``core_clk`` tree that drives
  fewer than 8 sinks (the library's fanout limit), and every net that gains a load must
  have room for it.
- The flops join the scan chain of ``irq_enable[3]``, right after it, because that flop
  lies beside them and keeps the scan wires short. Full scan stays, with that chain two
  flops longer.
- Only the changed nets are routed again, incrementally, and the router may push aside
  wires in its way.

The ECO's targets follow from the change. No start cell may move or be removed. The
patch adds or changes the next state of four registers (``irq_enable[4]``,
``irq_status[4]``, ``irq_level``, ``ack_rdata[4]``); in the synthesized netlists these
registers and the logic that no other register, clock gate, macro or output uses come to
31 cells in release 1.0 and 40 in release 1.1, so at most twice the difference, 18
cells, may be added. The edit joins 34 nets in the base (33 in the strip revision), and
allowing the router to push aside one neighbouring net for each of the 13 new cells
bounds the rerouted nets at 47. Each ECO revision's sign-off configuration freezes its
ports, pins, pin order, outline and placement against that revision's release 1.0
layout from the same build folder, and holds these targets as goals.

Speed grade 135 MHz
-------------------

Release 1.2 is a speed grade of release 1.1, in the revisions ``fast`` and
``fast-strip``. Its function is that of release 1.1, the WARM interrupt included, and
each revision keeps the die, pins and supply pins of its release 1.0 counterpart (base
3190.56 x 2007.18 um, strip 3190.56 x 1757.70 um). The grade is closed with
``core_clk`` at 7.40 ns (135 MHz), ``ctrl_clk`` at 14.80 ns, still divided by two and
synchronous, and both clocks at 20 ns in scan shift. Setup is timed at slow with 5% OCV
and hold at slow and fast, with 0.25 ns of setup and 0.05 ns of hold uncertainty. A
core stage has (7.40 - 0.25) / 1.05 = 6.81 ns, 1.06 ns less than at 117.5 MHz. The
port budgets stay in ns, and a port keeps the period less its budget and the setup
uncertainty inside the block:

======================================  ================  =========================
Quantity                                117.5 MHz (ns)    135 MHz (ns)
======================================  ================  =========================
Core stage, (T - 0.25) / 1.05           7.87              6.81
Crossing stage, (T - 0.40) / 1.05       7.72              6.67
Samples in, budget 3.4                  4.9               3.75
Through bus, west pins to stage 1       4.5               3.35
Through bus, stage 1 to stage 2         8.51              7.40
Through bus, stage 2 to east pins       4.5               3.35
Peak reports, budget 4.3                4.0               2.85
AXI4-Lite on ctrl_clk, budget 7.7       9.07              6.85
SRAM clock lead at slow                 0.5 to 0.8        0.75 to 1.2, aim 0.96
SRAM clock lead at fast                 not set           at least 0.30
ctrl tree against core tree             within 0.2        within 0.2
======================================  ================  =========================

The SRAM and flip-flop figures below are interpolated in the Liberty views that the
flow and sign-off read, the SRAMs at slow (1.08 V, 125 C) and fast (1.32 V, -55 C) and
the cells at slow and fast (1.32 V, -40 C). They are taken at a clock slew of 0.05 to
0.10 ns, a DOUT load of 5 to 15 fF (one flop input and a short wire), an SRAM input
slew of 0.03 to 0.10 ns for hold and up to 0.27 ns for setup, and a Q load of 30 to
40 fF on a channel register that drives an SRAM pin, each with the worse edge for its
use:

=============================================  ==============  ==============
Quantity                                       Slow (ns)       Fast (ns)
=============================================  ==============  ==============
Clock-to-DOUT, 512x64                          6.33 to 6.49    2.33 to 2.39
Clock-to-DOUT, 64x64                           5.07 to 5.23    1.86 to 1.92
A_DIN hold                                     0.98 to 1.06    0.34 to 0.41
Input setup, worst pin (A_MEN)                 0.64            0.38
sg13g2_sdfrbpq_1 and _2 clock-to-Q             0.42 to 0.50    0.19 to 0.22
sg13g2_sdfrbpq_1 and _2 setup behind DOUT      0.32 to 0.35    0.12 to 0.13
sg13g2_sdfrbpq_1 and _2 hold behind DOUT       -0.26 to -0.22  -0.10 to -0.08
=============================================  ==============  ==============

The read side needs little lead. The 512x64's derated clock-to-DOUT at slow,
1.05 x 6.49 = 6.81 ns, is as long as the stage, so the capture register's 0.34 ns setup
on a rising DOUT must come from the lead. Its SRAM clock must therefore lead the capture
registers by at least 0.34 ns plus the clock OCV on the lead. The 64x64 needs no lead,
because its derated 5.49 ns and the setup end 0.98 ns inside the stage. Note that
synthesis puts two gates (the capture register's load enable, 0.29 ns derated) between
DOUT and the capture register's D, so the 512x64's read path needs about 0.63 ns of lead
in all, and that ``make clock-insertion`` measures the lead against the channel
registers that drive the SRAM's inputs, not against the capture registers. Sign-off
times the read path itself.

Input hold sets the low end. A_DIN has the longest hold, and with no delay cell in the
path the channel register's derated clock-to-Q must cover that hold and the hold
uncertainty. The lead must then be at least 1.06 + 0.05 - 0.95 x 0.42 = 0.71 ns at slow
and 0.41 + 0.05 - 0.95 x 0.19 = 0.28 ns at fast. The clock tree is faster at the fast
corner. On release 1.1's routed base, ``make clock-insertion`` found the SRAM clocks
ahead of their channel registers by 0.542 to 0.713 ns at slow and by 0.233 to 0.308 ns
at fast, about 0.43 times as much. A lead of 0.71 ns at slow (0.30 ns at fast)
therefore meets input hold at both corners with no delay cell. The flow repairs hold
with a margin of 0.1 ns, which needs 0.38 ns at fast, or 0.88 ns at slow. A register
with a shorter wire to its pin is faster (0.34 ns at slow and 0.15 ns at fast at
10 fF) and can still get a delay cell.

Nothing close limits the lead from above. At a lead of 1.2 ns the worst SRAM input
setup leaves an input path 7.40 - 0.25 - 1.2 - 1.05 x 0.50 - 0.64 = 4.8 ns, against
5.2 ns at release 1.0's 0.8 ns. DOUT hold at fast allows the 64x64 a lead of up to
0.95 x 1.86 + 0.08 - 0.05 = 1.80 ns before the clock OCV on the lead, far above the
0.52 ns at fast that 1.2 ns at slow gives. The high end of 1.2 ns leaves room for
routing, which moved one SRAM's lead from its aim of 0.96 ns on placement estimates to
1.128 ns on the extracted layout of the grade's first base runs (run record *Speed
grade 135 MHz closure*).

The grade's window is 0.75 to 1.2 ns at slow and at least 0.30 ns at fast. After the
tree the flow aims every SRAM clock at a lead of 0.96 ns, above the 0.88 ns that the
hold margin needs. An SRAM whose lead is under 0.90 ns has its clock pin moved
up its tree to an earlier net, and one whose lead is over 0.96 ns gets buffers in front
of ``A_CLK``. Release 1.0's rule, a buffer for any SRAM leading by more than 0.7 ns,
does not apply to the grade. The ratio of fast to slow differs from SRAM to SRAM (0.39
to 0.46 in the same run), which is why ``make clock-insertion`` judges the window at
both corners.

The through bus has 3.35 ns from the west pins to stage 1, a full cycle from stage 1
to stage 2 and 3.35 ns from stage 2 to the east pins, against the 4.5, 8.51 and 4.5 ns
of *Timing budget*. Stage 1 stays near 0.3 W and stage 2 near 0.7 W, because the
re-timing of release 1.1 below, with its stages there, finds no port path within 0.3 ns
of failing. Should the outer hops fall short, the stages move out to about 0.24 W and
0.76 W, where every hop has the same time per um (3.35 ns for 0.24 W, 7.40 ns for
0.52 W). Paths between the clocks stay single-cycle at 7.40 ns, with 0.40 ns of setup
and 0.20 ns of hold uncertainty that include the chip's 0.15 ns pin skew. The 0.2 ns
match of the ctrl tree to the core tree at the crossing registers still serves. It
takes 3% of the 6.67 ns crossing stage, hold does not depend on the period, and the
re-timing finds no crossing path within 0.3 ns of failing.

With the die kept, the utilization caps of 42% (base) and 48% (strip) become caps on
cell area, and the strip's binds. 48% of its core of 3170.40 x 1735.02 um, less the
SRAMs' 1,753,470 um2, leaves 886,870 um2 of standard cells, against 889,027 um2 in the
base at 42%. Both revisions are held to 886,870 um2, because one netlist serves both. By
``python3 fast/area_classes.py`` on the routed netlists, which counts no antenna diode
because the netlist holds none, release 1.1 uses 881,274 um2 in the base and
882,107 um2 in the strip, which leaves 5,596 and 4,763 um2. The area that repair at the
faster clock needs is found before any repair. Release 1.0's routed base holds
1,152 hold cells that feed SRAM inputs (12,082 um2), 666 on scan data (5,160 um2) and
589 elsewhere (5,403 um2). The SRAM-input hold cells go first, since the higher lead
removes them, and any other recovery comes after them. ``make slack`` prints both
utilization figures at placement, so you can judge each idea on area as well as slack.

``make fast-retime`` timed release 1.1's routed revisions at the grade's clocks, on the
layouts and parasitics of their sign-off runs. The base fails setup by up to 0.157 ns
at 14 endpoints (3 in the bin store's read-modify-write, worst -0.157 ns, 5 in the
lanes, worst -0.110 ns, and 6 from the bin store to the peak search, worst -0.102 ns),
and the strip by up to 0.085 ns at 4. No hold, SRAM, port or crossing path fails, and
the SRAM DOUT captures keep +0.150 ns (base) and +0.126 ns (strip). The run record
*Speed grade 135 MHz closure*, section *Re-timing of release 1.1*, has the table.

Derivative with 1024-word bin banks
-----------------------------------

Release 1.3 is a derivative of release 1.1 for a chip that wants the block smaller, in
the revision ``deep``. It keeps release 1.1's function, the WARM interrupt included, its
ports, registers, reset behaviour and port timing at 117.5 MHz, and the edge, layer and
order of every pin of release 1.0's base. Only the bin store's memories, the outline and
the layout change. Its RTL is a patch (``deep/``) that make applies to a copy of release
1.1's patched sources in ``build/deep/src``, so the released RTL and netlists keep their
digests. The reference model needs no change, because it models each bin by its slot
position and not by the memory that holds it. The pipeline from request to word register
keeps its five stages, and the locked testbench measures 11 cycles a sample as before.

Bin store
~~~~~~~~~

Five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` replace the ten 512x64, one for each former
pair. Bank and address follow from the position:

==========  ==================  ==============================================
Quantity    Value               Note
==========  ==================  ==============================================
Bank        ``pos[12:10]``      ``pos / 1024``, banks 0 to 4
Address     ``pos[9:0]``        ``pos mod 1024``
Word        as before           four 16-bit energies, hypothesis 0 lowest
==========  ==================  ==============================================

Each bank has its own enable, address and data registers, which the floorplan places in
its channel, and each DOUT bit goes straight into a capture register with no logic
between. The capture register loads on every edge of the bin clock, and the next stage
(the bank word) loads only when the capture holds a read, one cycle after it. The
wrapper ``psch_sram_1024x64`` ties the BIST port off, opens every bit mask and ties
``A_DLY`` to 1.

Synthesis of the derivative (``make deep-synth``) reads the standard-cell Liberty that
the flow and sign-off time with, the platform's slow view, and the two macros' slow
views. Releases 1.0 to 1.2 keep the kit's cell Liberty.

Read and clock budget
~~~~~~~~~~~~~~~~~~~~~

The 1024x64 has the 512x64's input timing and a longer read. At a clock slew of 0.06 to
0.11 ns and a DOUT load of 5 to 15 fF its clock-to-DOUT is 7.19 to 7.37 ns at slow
(2.64 to 2.70 ns at fast). With the derate applied once, to the data, the capture
register's 0.32 to 0.35 ns setup and the 0.25 ns setup uncertainty, a rising DOUT needs
1.05 x 7.37 + 0.35 + 0.25 = 8.34 ns of the 8.51 ns period, so the read keeps 0.17 ns at
zero lead before the clock OCV on the lead. The read therefore sets no low end. Input
hold does, as in the speed grade: 0.71 ns at slow and 0.28 ns at fast, from the A_DIN
hold of 1.06 ns (0.41 ns) and the channel register's clock-to-Q. From above, an SRAM
input path keeps 8.51 - 0.25 - 1.2 - 1.05 x 0.50 - 0.64 = 5.9 ns at a lead of 1.2 ns.

The window is that of the speed grade, 0.75 to 1.2 ns at slow and at least 0.30 ns at
fast, and ``make clock-insertion`` judges it at both corners on the extracted layout.
The flow aims at 1.05 ns: on the frozen outline's first pass, repair and routing moved
the leads by -0.12 to +0.07 ns from the tree's reading, and an aim of 0.96 ns left one
bank at 0.741 ns. An SRAM clock moved up its tree gets a buffer at its pin, because the
earlier net can lie far from the SRAM (run record *Derivative with 1024-word bin banks
closure*).

Floorplan
~~~~~~~~~

From north to south:

- **Logic band**: as in the base, the AXI slave and register file under the
  ``s_axil_*`` pins and the datapath in data-flow order from west to east, with the
  through bus straight across the band and its stages near 0.3 W and 0.7 W.
- **Macro field**: three columns 784.48 um wide, 200 um apart and centred in the core,
  top-aligned under the logic band. The west and centre columns each hold two banks
  facing one 160 um channel (banks 0 and 1, banks 2 and 3, the upper one R0 and the
  lower one MX). The east column holds the segment store as in release 1.0, its top
  SRAM facing the logic band, and bank 4 below it (MX), facing its own 80 um channel
  under the segment store. Soft blockages keep cells out of the mouths where the two
  160 um channels open into the column channels.

The segment store is 662 um tall as built, so the east column with bank 4 and its
channel (83 um after rounding to rows) is 1,081 um, the tallest, and it sets the logic
band at about 800 um. The west and centre columns (835 um, with 162.5 um between the
pin edges) leave 253 um of rows under them in the south. The pins keep
release 1.0's groups and order at positions that ``flow/floorplan.py --layout deep``
derives from the outline: the west and east pins from 20 um under the north edge down
at 3.78 um, the north groups around 0.25, 0.5 and 0.88 W.

Outline
~~~~~~~

The utilization of 42% of release 1.0 gives the outline, with a window of 41.5% to
42.0% that the floorplan check holds on the routed layout at both ends. The locked goal
caps the die at 5,960,000 um2. The first full pass ran on a provisional outline from
856,000 um2 of cells. The outline was then frozen at that pass's routed cell area,
816,652 um2, plus a margin of 4,000 um2, since rebuilds and repairs of this block have
moved the routed area by 725 to 3,141 um2:

=====================================  ==================  ==================
Quantity                               Provisional         Frozen
=====================================  ==================  ==================
Standard cells                         856,000 um2         820,652 um2
SRAMs (5 x 1024x64, 5 x 64x64)         1,572,176 um2       1,572,176 um2
Core at 42%, 1.6 : 1, rows and sites   3041.76 x 1901.34   3019.20 x 1890.00
Die, margins 10.08 and 11.34 um        3061.92 x 1924.02   3039.36 x 1912.68
Die area                               5,891,195 um2       5,813,323 um2
Logic band                             808.92 um           797.58 um
=====================================  ==================  ==================

The netlist estimate of the floorplan script (about 5% high) and release 1.0's frozen
cell area would both give a die over the goal, so neither serves as the outline. The
routed layout at the frozen outline is held to the window by the floorplan check,
and the run records give its figure.

Spare cells
~~~~~~~~~~~

A later change can be made in metal only with the spare islands of the derivative. The
floorplan script places 25 islands: 14 on a grid of two rows over the logic band, three
down each column channel, one in each bank channel and one in each side strip. Each
island holds these cells, named ``spare_iNN_*``:

=====================  =====  =========================================
Cell                   Count  Inputs
=====================  =====  =========================================
``sg13g2_inv_1``       2      tied low
``sg13g2_nand2_1``     2      tied low
``sg13g2_nor2_1``      2      tied low
``sg13g2_a21oi_1``     1      tied low
``sg13g2_mux2_1``      1      tied low
``sg13g2_buf_1``       1      tied low
``sg13g2_buf_2``       1      tied low
``sg13g2_sdfrbpq_1``   1      D, SCD and SCE low, RESET_B high, CLK on core_clk
``sg13g2_tielo``       3      at most 8 loads each
``sg13g2_tiehi``       1      the flop's RESET_B
=====================  =====  =========================================

That is 176 um2 an island, 4,400 um2 in all, about 0.5% of the cell area. Outputs stay
open. The islands are added by ``flow/hooks/spares.tcl`` after the scan chains are
stitched at global placement. The gates and ties are ``dont_touch``, so that repair
neither removes nor resizes them. The spare flop is not, because the tree builder stops
on a ``dont_touch`` sink. Its clock is on ``core_clk``, so the tree builds it into a leaf
with its skew and slew timed. A leaf drives at most eight sinks (the library's fanout
limit), and a change that takes a spare flop would otherwise have to add a sink to a
full leaf and rebalance the tree in metal. The spare flops hold no place in a chain:
their scan inputs are tied, and the stitching, the scan flush count and the floorplan
check leave the prefix ``spare_`` out for that reason and stay strict for every
functional flop. ``make deep-spares`` counts the spares by type and region and fails if
one connects to anything but its ties, the supplies and, for a flop's clock, a leaf of
the clock tree.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/psch-deep.toml`` includes the locked limits of the derivative and freezes the
ports and the pin order against release 1.0's routed base from the same build folder.
The other frozen items do not apply, because the derivative has its own die, pins and
netlist. ``make signoff FLOW_VARIANT=deep`` rebuilds release 1.0's base, checks its
routed netlist against the release 1.0 record, synthesizes and lays out the derivative,
signs it off and runs the own steps: utilization at both ends, the SRAM lead and
crossing targets at both corners, TopMetal2, the scan flush, the four-state reset on the
derivative's RTL, the bin store's unit test, the spare census and the hand-off set with
its pin comparison against release 1.0's base.

Metal-only change: bin saturation flag
--------------------------------------

Release 1.4 adds STATUS bit 7 SAT (design interface, *STATUS bits*) to the derivative
``deep`` of release 1.3. It is made in metal only on release 1.3's routed layout: every
cell keeps its master, place and orientation, and the ports, pins, outline, power grid
and clock tree stay as they are. Only spare cells already in the layout are rewired.
The revision is ``deep-eco``. The base, the strip and the 135 MHz grade hold no spares
and do not get the flag.

RTL
~~~

``eco/sat_flag_rtl.patch`` applies to a copy of the derivative's patched sources in
``build/deep-eco/src`` and adds two registers:

============  ===================================================  ==============  =====
Register      Next state                                           Clock           Reset
============  ===================================================  ==============  =====
``clamp``     ``write_go & ~sample_first & |carry[3:0]``           ``core_clk``    none
``sat``       ``clamp | (sat & ~(cmd_start & start_ok))``          ``core_clk``    0
============  ===================================================  ==============  =====

``carry[h]`` is bit 16 of the bin sum of hypothesis h. ``clamp`` sits in the bin store
and ``sat`` in the register block, which returns it in bit 7 of a STATUS read. Both run
on the ungated ``core_clk``, the clock of the spare flops. On the bin path's gated
clock, ``clamp`` would keep a 1 from the last clamped write of an aborted dwell once
the gate closes, and set SAT again after the next START. A dwell that ends normally
keeps the gate open through draining and the search, so its last write does not show
this. ``clamp`` needs no reset,
because the first cycle of a core reset clears ``rmw_pipe``, so the term is 0 from the
second cycle, and the shortest core reset lasts four. A clamp registered in the cycle
of an accepted START wins over its clear, as an IRQ_STATUS set wins over a clear. The
clamp register takes the term at the edge that registers the clamped word for its bank,
``sat`` follows one edge later, and a STATUS read returns it from the edge after that
(*Pinyon-PSCH interface*, *STATUS bits*, with the outcomes where requests meet).

Synthesis of the copy (``make sat-synth``) is the reference netlist of the change. The
logic difference against release 1.3's synthesized netlist is found by comparing the
fan-in cones of the changed registers (``make sat-cones``). ``ack_rdata[7]`` and the
logic that only it uses come to 26 cells in release 1.3, and the three registers and
their own logic to 34 cells in the reference.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The change taps nets of release 1.3's routed netlist by their function.
``eco/sat_taps.py`` evaluates every net in the fan-in of the registers that use a
function, whose support lies within the function's registers, and lists those that equal
the function or its complement. Where the support has at most 24 registers it tries
every state of them, so the accepted START's two parts, the STATUS select (address 4
without a write) and the pending request are proved. The carries depend on 30 to 32
registers and are matched over 16,384 random states. A first version biased random
states towards an accepted START and took a net that also rises when a running dwell's
slot counter steps, which the sign-off's equivalence check found, so the START is now
built from its two proved parts. The script also lists the buffered and inverted copies
of ``write_go``, ``sample_first``, bit 31 of the stored and new words and
``core_rst_q``. Hypothesis 1's carry exists only inside its top bit's logic, so it is
rebuilt from that bit's carry in c and the net ``stored | c``, as ``~carry1 = energy ?
~(stored | c) : ~(stored & c)``.

Each function is built from the island types (two inv, two nand2, two nor2, one a21oi,
one mux2, buf_1, buf_2 and the flop):

=====================================================  =====================================
Net                                                    Spares
=====================================================  =====================================
``~carry1``                                            nand2, inv, mux2
``p = carry0 | carry1``, ``~p & (carry2 | carry3)``    nand2, a21oi
no carry in any hypothesis                             nor2 of the two above
``~(write_go & ~sample_first)``                        inv, nand2
clamp term                                             nor2 of the two above, into the flop
taken STATUS read                                      nand2 of pending and select, inv
bit 7 read data                                        mux2 of the old D and ``sat``
``~(start command & start_ok)``                        inv of ``~start command``, nand2
``~(clamp | sat & ~accept)``                           a21oi
``sat`` next state                                     nor2 with ``core_rst_q``, into the flop
=====================================================  =====================================

In a taken STATUS read the old read data of bit 7 is 0, so the mux can replace it with
``sat``. The Q nets of the two flops are named ``u_bins.clamp`` and ``u_regs.sat``, as in
the reference netlist, because the equivalence check pairs a register whose next state
holds its own value only by name, and a net can be named freely in a metal-only change.

The clamp term and its register take the island nearest the carry nets, and the sticky
bit and the read data the island nearest ``ack_rdata[7]``. The clamp island has no third
nand2, so the write term goes to the island that needs the least wire from
``write_go``, ``sample_first`` and the clamp island. A spare drives x1 or x2, so a net
over about 400 um gets a buffer from an island on its way: the script repeats a net
while its two ends lie more than 450 um apart (Manhattan), through the island nearest
the far end within 450 um. A tap takes the copy of its function nearest its island that
has room for a load under the library's fanout limit of 8.

Each new flop joins a different one of the two 946-flop ``core_clk`` chains, after the
chain flop whose link is cheapest to break (wire from the link's driver to the new flop
and on to the flop that the link fed), with the assignment of the two flops to the two
chains that needs the least wire. The chains become 7 x 947 ``core_clk`` flops and 104
``ctrl_clk`` flops. ``SCE`` takes the nearest scan-enable net with room. Scan links are
not repeated, because shift runs at 20 ns. The script confirms that each used flop's
clock is a ``core_clk`` leaf that reaches the port through buffers and an even number
of inverters, with no clock gate.

Layout
~~~~~~

``make sat-layout FLOW_VARIANT=deep-eco`` runs ``eco/sat_flag.tcl`` on release 1.3's
``6_final.odb`` of the same build: incremental global route, the used spares' inputs
taken off their ties and connected, the wires of every touched net destroyed, detailed
route, then ``6_1_fill.odb`` with its SDC, the final report and the GDS. The used gates
are ``dont_touch`` again afterwards. Unused spares stay tied. The script writes the
chain order with the new flops and the list of used spares with the net of each signal
pin, and stops if that list differs from the committed ``eco/sat_spares.txt``. The
census, the scan flush and the floorplan and scan check read the same list and count
its flops as functional.

The change routes 49 nets: 21 new nets, 19 existing nets that gain a pin (15 taps, the
two chain links and two scan-enable nets) and nine tie nets that only lose pins. Two
tie cells are left with no load (``spare_i08_tielo_0`` and ``spare_i16_tielo_1``) and
stay in place. The goal ``nets_rerouted`` allows those 49 nets and one neighbour for
each of the 21 used spares, 70 nets in all, because the router may push a neighbouring
wire aside where a new pin access crosses it.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``signoff/psch-deep-eco.toml`` includes the derivative's locked limits. ``[frozen]``
starts from release 1.3's routed DEF of the same build and keeps the ports, pins, pin
order, outline, placement, base layers and clock tree, with the layers TopMetal1 and
TopVia1 (the grid). The goals hold ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` to 0 and ``nets_rerouted`` to 70. ``make signoff
FLOW_VARIANT=deep-eco`` rebuilds release 1.0's two revisions and the derivative, checks
their routed netlists and the derivative's DEF against the records, makes the change,
signs it off and runs release 1.3's own steps with the used-spare list, the four-state
reset on the patched RTL, a pin comparison against release 1.3 in which every pin keeps
its shape and position, and the mask list. The mask list compares the two GDS files
layer by layer and fails if a layer outside Metal1 to Metal5 and Via1 to Via4 differs.

Power revision with clock gating
--------------------------------

Release 1.5 lowers the block's power at release 1.1's function, clocks, ports and
targets, in both outlines, as the revisions ``lp`` (base outline) and ``lp-strip``. In
release 1.1 almost every flop is clocked in every cycle, and most of them hold their
value through a multiplexer, because the kit has no enable flop. The revision clocks
the registers that load rarely from clock gates instead and removes their hold
multiplexers. Its sign-off configurations ``signoff/psch-lp.toml`` and
``signoff/psch-lp-strip.toml`` include the locked ``signoff/psch-lp.limits.toml``, which
holds release 1.0's limits with a throughput of at most 11 cycles a sample, a die of at
most 6,404,100 um2 and at most 42.0 mW in the sign-off's power check. That check runs
the locked testbench's workload on the routed netlist at the typical corner over the
whole run, as for release 1.1.

Every module that the revision changes is a whole source file in ``lp/rtl``, which make
copies over a copy of release 1.1's patched sources in ``build/lp/src``, so releases 1.0
to 1.4 rebuild unchanged. ``make lp-diff`` writes the difference against release 1.1 to
``lp/rtl.diff`` for review. Synthesis of the revision (``make lp-synth``) reads the
standard-cell Liberty that the flow and sign-off time with, as the derivative's does.

Gated registers
~~~~~~~~~~~~~~~

A register group with one load enable, at least 8 flops and a load rate well under one
half gets a ``psch_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``). A group
of more than 64 flops is split over several gates that share one enable, because the
gate drives x1 only. The measured table in the run record *Power recovery by clock
gating* chose the groups. The load rate is the share of ``core_clk`` cycles (``ctrl_clk``
cycles in the bridge) in which the gate's enable is high in the workload run of the
revision's RTL.

==================  ===================================  =====  =====  ===========================================  =========
Unit                Group                                Flops  Gates  Enable                                       Load rate
==================  ===================================  =====  =====  ===========================================  =========
``u_regs``          ``table_entry[j]``                   768    32     ``rst | settings_write & sel_table``         0.00003
                                                                       ``& table_index == j``
``u_regs``          ``dwell_len``, ``shift``, ``fa``     27     1      ``rst | settings_write & (sel_config |``     0.00004
                                                                       ``sel_fa)``
``u_regs``          ``ack_rdata``                        32     1      ``pending``                                  0.00014
``u_regs``          ``noise_sum_q``                      31     1      ``rst | search_done``                        0.00004
``u_first``         ``line_i``, ``line_q``               496    8      ``frame_start``                              0.0858
``u_input``         ``store[k]``                         240    8      ``push & write_ptr == k``                    0.0107
``u_input``         ``frame_i``, ``frame_q``,            30     1      ``take``                                     0.0858
                    ``frame_pos``, ``frame_warm``
``u_input``         ``position``                         13     1      ``rst | valid_pin``                          0.0858
``u_input``         ``warm_count``, ``warm``             10     1      ``rst | lose | push & !warm``                0.0015
``u_engine``        ``tag_q[0][12:0]``                   13     1      ``frame_start``                              0.0858
``u_engine``        ``tag_q[1]``, ``tag_q[2]``           30     2      ``dwell_q[11]``, ``dwell_q[22]``             0.0428
``u_engine``        ``energy_pos``, ``_first``,          15     1      ``dwell_q[24]``                              0.0428
                    ``_last``
``u_segment``       ``word_q[s]``                        270    5      ``capture_q``                                0.0858
``u_segment``       ``current_q``                        18     1      ``merge_q``                                  0.0858
``u_lanes``         ``pair_q``                           416    8      ``drain_q[3]``                               0.0428
``u_lanes``         ``sum`` (C_h)                        208    4      ``drain_q[4]``                               0.0428
``u_energy``        ``held_q[k]``                        48     3      ``square_valid_q & square_index_q == k``     0.0428
``u_energy``        ``word``                             64     1      ``square_valid_q & square_index_q == 3``     0.0428
``u_bins``          ``sample_*``                         79     2      ``energy_valid``                             0.0428
``u_bins``          ``addr_q[p]``                        45     5      ``write_hit | read_hit`` of the pair         0.0485
``u_bins``          ``din_q[p]``                         320    5      ``write_hit`` of the pair                    0.0086
``u_bins``          ``capture[b]``                       640    10     ``capture_en[b]``                            0.0200
``u_bins``          ``pair_word[p]``                     320    5      ``pair_valid[p]``                            0.0399
``u_bins``          ``rd_word``                          64     1      ``|word_select``                             0.1997
``u_peak``          ``pos_ahead``, ``pos_now``,          39     1      ``rst | start_pass | rd_valid``              0.1570
                    ``pos_behind``
``u_peak``          ``s1_e``, ``s1_h``, ``s1_pos``,      49     1      ``rd_valid``                                 0.1569
                    ``s1_sum``
``u_peak``          ``best_e``, ``best_h``,              31     1      ``start_pass | s1_valid & s1_ok``            0.0005
                    ``best_pos``                                       ``& s1_e > best_e``
``u_peak``          ``noise_sum``                        31     1      ``IDLE & search_start | s1_valid &``         0.0428
                                                                       ``first_pass``
``u_peak``          ``product``                          48     1      ``DRAIN & pass_end & first_pass |``          0.0001
                                                                       ``MULTIPLY``
``u_peak``          ``best_scaled``                      19     1      ``state == SCALE``                           0.00003
``u_peak``          ``peak_h[j]``, ``peak_pos[j]``,      248    8      ``take & peak_count[2:0] == j``              under
                    ``peak_e[j]``                                                                                   0.00001
``u_report``        ``queue``                            248    4      ``load | transfer``                          0.00003
``u_axil``          ``read_addr``                        10     1      ``ar_take``                                  0.00006
``u_axil``          ``s_axil_rdata``                     32     1      ``read_fail | waiting & !req_write``         0.00011
==================  ===================================  =====  =====  ===========================================  =========

The 128 new gates clock 4,952 of the 7,080 flops. ``u_first``, ``u_segment``,
``u_lanes`` and ``u_energy`` sit in ``u_engine``. Each gated register keeps its release
1.1 name and its next-state logic. A register with a synchronous reset keeps its reset
branch, and its gate's enable includes the domain's registered reset (``rst``), as the
bin path's gate does, so the reset is seen. A group with no reset takes the load
condition alone, because a reset term would make it load in reset cycles where release
1.1 holds it. Where release 1.1 selects bytes by strobe (the rotation table, CONFIG and
FA), the gate opens for any write of the register and the strobes still select the
bytes that load. ``queue[7]`` loads only on ``load`` and keeps its hold multiplexer behind
the gate that it shares.

These registers stay on their free clock: the lanes' operands, products, rails and
accumulators behind release 1.0's lane gates (open 47% of the time), the first stage's
group sums and partial, the squarer's inputs ``scaled_q``, ``large_q`` and ``square_q``
(which load in every cycle and change in 26% of them), ``tag_q[0][14:13]`` (2 flops on
another enable), the crossing's capture registers and the bridge's request registers,
the toggles, the reset registers, the through bus and every control register of fewer
than 8 flops. No new gate sits in front of an SRAM clock pin.

Clock structure
~~~~~~~~~~~~~~~

Each new gate takes its clock from a leaf of the ``core_clk`` or ``ctrl_clk`` tree. The
28 new gates of the bin store and the 14 of the peak search take the bin path's gated
clock, so release 1.0's bin gate stays in front of them and they sit two gates deep. The
tree builder builds a tree behind each gate, with at least one buffer between the gate
and its flops, which ``scripts/check_gate_tree.py`` confirms on the routed netlist. The
gate's clock pin therefore leads its flops by the buffer levels behind it, up to about
1.0 ns, so an enable has about 6.5 ns at slow from the launching edge, clock-to-output
included. Every enable is a register output or a few gates from registers. The latest
ones are the report queue's, which follow ``pk_ready`` (4.3 ns input delay), and the
peak list's and the best candidate's, which run through the threshold compare.

The SRAM clocks keep release 1.0's window of 0.5 to 0.8 ns ahead of their channel
registers at slow, and the ``ctrl_clk`` tree stays within 0.2 ns of the ``core_clk``
tree at the crossing registers. Routing moved the bin banks' leads by up to 0.1 ns from
the tree's reading, more than in release 1.0, because their capture registers sit behind
two gates. The ECO on the routed layout therefore reads every lead on extracted wires and
takes a delay buffer off an SRAM clock within 0.05 ns of the low end, or adds one within
0.05 ns of the high end. ``make clock-insertion`` measures both on the routed
layout. In scan shift ``scan_en`` opens every gate, so the chains shift as before, and
in capture the functional enables apply.

Outline
~~~~~~~

Both revisions keep release 1.0's frame: the north, west and east edges, every signal
pin at its position, layer and shape, the macro field and the through-bus regions. The
die is (0, S) to (3190.56, 2007.18) um, and only the south edge S moves north by whole
rows (3.78 um). For ``lp``, S is the largest whole number of rows that keeps the
utilization at most 42.0%, and it must stay at least 41.5%. For ``lp-strip``, S is the
largest whole number of rows that keeps the utilization at most 48.0%. ``flow/floorplan.py
--layout lp`` derives both from the cell area of each revision and fails if a south edge
comes within the macros' halo (2 rows) of the lowest macro or within 50 um of the lowest
west or east pin.

The first full pass took both outlines from the first synthesis's estimate (824,537 um2
of cells, which gave S of 45.36 and 287.28 um). Its routed cell areas, 804,460 um2 for
``lp`` and 799,586 um2 for ``lp-strip``, are frozen in ``lp/lp.mk`` (``LP_CELL_AREA`` and
``LP_STRIP_CELL_AREA``) and give the outlines below.

============  =========  ========  ===================  ==================  ============
Revision      S (um)     Rows      Die (um)             Die area (um2)      Utilization
============  =========  ========  ===================  ==================  ============
``lp``        60.48      16        3190.56 x 1946.70    6,211,063           41.9%
``lp-strip``  306.18     81        3190.56 x 1701.00    5,427,143           48.0%
============  =========  ========  ===================  ==================  ============

The strip's south edge lies 34 um under the lowest macros, so the macro field stays
where it is. The grid, the TopMetal1 supply pins and the feed points follow from S by
the same scripts, so the supply pins end at the new south edge, and TopMetal2 stays
undrawn.

Sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

``[frozen]`` starts from release 1.0's routed base of the same build and keeps the
ports and every signal pin's shape, layer, edge and order. The equivalence check proves
both revisions equal to the one synthesized netlist. ``make signoff FLOW_VARIANT=lp``
(or ``lp-strip``) rebuilds release 1.0's two revisions and the derivative and holds
them to their records, rebuilds release 1.1 of the same outline and measures its power,
synthesizes and lays out the revision, checks its committed feed points and signs it
off. The own steps are release 1.0's (floorplan with the utilization window, clock
insertion, TopMetal2, scan flush, four-state reset, hand-off), and also:

- ``pins`` compares every signal pin with release 1.0's base by position, layer and
  shape, and every supply strap by x, width and layer, ending at S.
- ``gate_tree`` finds every clock gate of the synthesized netlist in the routed one,
  each followed by a buffer level.
- ``unit_equivalence`` proves each changed unit equal to its release 1.1 version by
  sequential equivalence (``make lp-equiv``).
- ``unit_tests`` runs the unit testbenches of the bin store, the register block, the
  AXI4-Lite bridge, the dwell control and the peak search, each on the revision's RTL and on
  the mutant that it kills (``make lp-unit-mutants``). Release 1.5's runs had the first
  three.
- ``power_table`` sets release 1.1 against release 1.5 by unit and by class, from the
  two sign-off power runs.

Compact outline at 60% utilization
----------------------------------

Release 1.6 places release 1.5's base netlist in the slot of a second product of the modem
family: a rectangle of at most 4,400,000 um2, 1.5 to 1.7 wide to 1 tall, with release
1.0's edges and no strip. The revision ``compact`` takes the RTL of ``lp/rtl`` and the
synthesis of release 1.5 unchanged (the sign-off step ``synth_digest`` holds the netlist
to release 1.5's digest) and lays it out anew at about 60% utilization, against 41.9% in
release 1.5's base. This product sets the outline, so the 42% and 48% of the base and
strip revisions do not apply to it, and every other target holds. Its sign-off
configuration ``signoff/psch-compact.toml`` includes the locked
``signoff/psch-compact.limits.toml``: the limits of release 1.5 with the die at most
4,400,000 um2. The locked file has no utilization limit. The floorplan check holds the
routed layout between 59.5% and 60.0%, with release 1.0's definition of utilization
(standard cells without fill, and the SRAMs, over the core).

Outline
~~~~~~~

``flow/floorplan.py --layout compact`` sizes the core for the cell area that
``compact/compact.mk`` gives (``COMPACT_CELL_AREA``) and the SRAMs (1,753,470 um2) at
59.95%. The rows follow from a die of 1.7 to 1 with release 1.0's margins (10.08 and
11.34 um), rounded up to whole rows, and the sites from the core area over that height.
The first full pass used release 1.5's routed cell area of 802,270 um2 and routed 813,519
um2 of cells. The outline was frozen at that figure plus 1% (821,654 um2), and the passes on
it settled the last layout settings (the Metal2 cut, the east column's grid and the SRAM
output buffers, below), which moved the routed cell area to 803,186 um2, 59.52% of that
core. The outline was then frozen again, at that
pass's routed cell area plus a margin of 1% (8,032 um2), which puts the routed layout near
the middle of the window, since the routed area of this block has moved by up to 1.1%
between passes:

=====================================  ===================  ===================
Quantity                               Provisional          Frozen
=====================================  ===================  ===================
Standard cells                         802,270 um2          811,218 um2
Core at 59.95%                         4,263,093 um2        4,277,834 um2
Sites x rows                           5,621 x 418          5,627 x 419
Core                                   2698.08 x 1580.04    2700.96 x 1583.82
Die                                    2718.24 x 1602.72    2721.12 x 1606.50
Die area                               4,356,578 um2        4,371,479 um2
Die aspect                             1.696 to 1           1.694 to 1
=====================================  ===================  ===================

The frozen die keeps 28,521 um2 under the goal. The routed layout of the frozen outline
gives its own utilization, which the run record *Compact outline* states with the run
that made it.

Floorplan
~~~~~~~~~

The floorplan is release 1.0's, packed:

- **Logic band** in the north, under the north pins, with the datapath west to east in
  data-flow order and the through bus straight across it. Its stages are held in regions
  near 0.3 W and 0.7 W.
- **Macro field** in three columns of 784.48 um. The east column holds bank pair 4 at the
  core's south edge (bank 9 MX under bank 8 R0, facing one 160.2 um channel) and the
  segment store back to back above it, as built: two facing pairs (SRAMs 4 and 3, 2 and
  1, 162.4 um channels) and SRAM 0 on top, mirrored so that its pins face the band,
  whose rows in front of it hold its channel registers. The column is 1,209.7 um tall,
  so the band over it is 366.56 um deep.
- The west and centre columns hold two facing bank pairs each (banks 5 and 4, 1 and 0 in
  the west, 7 and 6, 3 and 2 in the centre), 1,091 um from the core's south edge. The
  band over them is 118.72 um deeper than over the east column.

The SRAMs block Metal1 to Metal4, and only Metal2 and Metal4 run vertically, so every net
between the band and the field crosses the band's south edge in the 347.52 um of the
core's width that no macro covers. That width is shared out as 13%, 33%, 38% and 16%
(west margin 45.12 um, column channels 114.56 and 133.28 um, east margin 54.56 um), 1,444
tracks on the two layers at 0.48 um. The east column's channel takes the most,
since it carries the segment store's words and the centre column's buses. Hard
placement blockages cover the margins and column channels up to the higher column beside
each, and slits between back-to-back SRAMs, so no cell is placed there, repeaters, clock
buffers and hold cells included: soft blockages kept no logic out of the gaps in the
trials, and partial ones (10%) left more overflow. The east
column's west edge lies on the global router's 7.2 um grid, so that no grid cell at the
corner where the east column channel opens into the band is part covered by SRAM 0.
Every SRAM pin edge faces at least 160 um of channel (80 um for each SRAM of a pair) or
the band.

Channel registers (a bank's captures, a pair's word, write word and address, a segment
SRAM's word) are placed by the placer in the channel that their SRAM's pins face. The west
and centre columns stand on the core's south edge, not under the band, because in a trial
the rows that the plan left under them drew 2,247 cells whose nets crossed the gaps
twice. The run record *Compact outline* gives the trials behind each choice.

The west pins (129) and east pins (112) keep release 1.0's names, layers (Metal3) and
order along each edge at a pitch of 2.10 um (five tracks), derived from the band: the
through bus from 20 um under the core's north edge down, ``thru_out[i]`` at the height of
``thru_in[i]``, and the sample pins under it after a gap of one place, so that every pin
lies within the band's height (1304.10 to 1575.00 um, against a field top of 1228.60
um). The north pins keep their groups on Metal2 at 3.84 um around 0.25, 0.5 and 0.88 of
the new width.

Layout settings
~~~~~~~~~~~~~~~

Four settings differ from release 1.5's, each for the compact outline alone
(``flow/config.mk``):

- Placement density 0.75 (release 1.5: 0.55) keeps the logic in the band and the pin
  channels. At 0.55 the placer spread it over the field.
- Macro halo 0 (the platform's 40 um). With 40 um halos the placer kept every cell 40 um
  off the macros, so the channel registers of the upper west bank pair went into the
  band, and it filled 71.9% of the free rows.
- Global routing cuts 30% of Metal2 (release 1.5: 65%). The gaps beside the columns hold
  no cells, so Metal2 there needs no room for pin access.
- The routed ECO (``PSCH_SRAM_DOUT_ECO``) buffers an SRAM output at its pin where the
  nominal extraction exceeds 95% of the SRAM's 64 fF limit over sign-off's maximum-RC
  factor of 1.12, because one long output broke the limit in a trial sign-off.

Power and clock
~~~~~~~~~~~~~~~

The grid scripts are release 1.5's: TopMetal1 straps of 4 um at 100.8 um as the block's
supply pins, Metal5 straps over every SRAM supply pin, and TopMetal2 undrawn. The feed
points for the IR-drop check are written from the routed DEF (``make
compact-power-sources``) into ``signoff/psch-compact.power.toml``, and the own step
``feed_points`` holds the committed file to the routed layout. The tree keeps release
1.5's structure: a buffer level behind each of the 132 clock gates, the SRAM clock leads
in release 1.0's window (0.5 to 0.8 ns ahead of their channel registers at slow), mended
on the routed layout where routing moved them near an end, and the ctrl tree within
0.2 ns of the core tree at the crossing. Scan keeps eight chains, stitched by placement,
that never mix clocks. The SDC sets no slew limit on clock paths, so no clock-slew
measurement applies.

Sign-off of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[frozen]`` starts from release 1.0's routed base of the same build and keeps the ports
and the edge and order of every signal pin. ``make signoff FLOW_VARIANT=compact``
rebuilds release 1.0's base and release 1.5's base and holds them to their records,
rebuilds release 1.1's base and measures the power of both, lays out the outline, checks
its committed feed points and signs it off. The own steps are release 1.5's where they
apply (``floorplan`` with the window of 59.5% to 60.0%, ``gate_tree``,
``clock_insertion``, ``topmetal2``, ``scan_flush``, ``four_state``, hand-off), and also:

- ``synth_digest`` holds the synthesized netlist to release 1.5's digest.
- ``clearance`` measures the clear depth in front of every SRAM pin edge, at least 80 um
  (``scripts/check_sram_clearance.py``).
- ``pins`` compares every signal pin with release 1.0's base by name, edge, layer, shape
  and order along each edge and lists each pin's new offset for the top level
  (``scripts/check_outline.py --new-outline``).
- ``power_table_1_1`` and ``power_table_1_5`` set the outline's power against release
  1.1's and release 1.5's base by unit and by class.

Afterwards, ``make compact-earlier-releases`` in the same build folder rebuilds release
1.0's strip and releases 1.1 to 1.4 and holds each to its record.

Sign-off scope
--------------

The block is one flat level with no hardened partition inside it, so timing across
a hierarchy does not apply. Every path, the crossings between ``core_clk`` and
``ctrl_clk`` included, is timed flat by the sign-off run on the extracted layout.
