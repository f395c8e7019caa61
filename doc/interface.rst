Pinyon-PSCH interface
=====================

You control Pinyon-PSCH over an AXI4-Lite slave on ``ctrl_clk``, feed it samples on
``core_clk``, and read its peaks from a valid/ready report stream. This document
gives every port and register and the outcome wherever two requests can meet on one
register or resource. The design itself is described in *Pinyon-PSCH design plan*.

This is the interface of releases 1.0 to 1.4. They share the ports, the register map
and its timing, and differ only in the two flags in the table below. Release 1.2 is a
speed grade and release 1.3 a derivative with other SRAMs, both with release 1.1's
interface. Release 1.4 adds STATUS.SAT to the derivative ``deep`` alone, as a
metal-only change of release 1.3's layout.

=======  ===============================  ===================================================
Release  Revisions                        Difference from the release before
=======  ===============================  ===================================================
1.0      ``base``, ``strip``              IRQ_ENABLE and IRQ_STATUS bits 3:0; bit 4 reads 0
                                          and is ignored on write
1.1      ``base-eco``, ``strip-eco``      IRQ_ENABLE and IRQ_STATUS bits 4:0; bit 4 WARM is
                                          set when STATUS.WARM rises
1.2      ``fast``, ``fast-strip``         none (135 MHz grade of release 1.1)
1.3      ``deep``                         none (derivative of release 1.1)
1.4      ``deep-eco``                     STATUS bit 7 SAT; it reads 0 in every other
                                          release and revision
=======  ===============================  ===================================================

Ports
-----

==================  ====  ======  =========  ================================================
Port                Dir   Width   Clock      Function
==================  ====  ======  =========  ================================================
core_clk            in    1                  core clock, 117.5 MHz
ctrl_clk            in    1                  control clock, core_clk divided by 2
core_rst_n          in    1       core_clk   core reset, active low
ctrl_rst_n          in    1       ctrl_clk   control reset, active low
smp_valid           in    1       core_clk   a sample is presented
smp_i, smp_q        in    8 each  core_clk   sample, signed
thru_in             in    112     core_clk   through bus from the front end
thru_out            out   112     core_clk   ``thru_in`` delayed by exactly 2 cycles
pk_valid            out   1       core_clk   a report is presented
pk_data             out   32      core_clk   report {last, h[1:0], pos[12:0], E[15:0]}
pk_ready            in    1       core_clk   the report is taken
s_axil_aw*          in/o          ctrl_clk   awaddr[11:0], awprot[2:0], awvalid, awready
s_axil_w*           in/o          ctrl_clk   wdata[31:0], wstrb[3:0], wvalid, wready
s_axil_b*           in/o          ctrl_clk   bresp[1:0], bvalid, bready
s_axil_ar*          in/o          ctrl_clk   araddr[11:0], arprot[2:0], arvalid, arready
s_axil_r*           in/o          ctrl_clk   rdata[31:0], rresp[1:0], rvalid, rready
irq                 out   1       ctrl_clk   interrupt, level, active high
scan_en             in    1       both       scan shift enable; 0 in functional mode
scan_in             in    8                  scan chain inputs
scan_out            out   8                  scan chain outputs
==================  ====  ======  =========  ================================================

Every signal is sampled and driven on the rising edge of its clock. The ``*prot``
inputs are ignored.

Samples
-------

A sample is taken at each rising edge of ``core_clk`` at which ``smp_valid`` and
``core_rst_n`` are both high. Samples have no backpressure. Each taken sample gets the
next slot position, counting from 0 for the first sample after a core reset and
wrapping from 5,119 to 0. A sample that overflows the FIFO is dropped, but still uses
up its position, so the positions that the block reports stay aligned to the input
stream. The burst contract is given in the design plan under *Input bursts*: with
four lanes a burst of 10 samples on consecutive cycles into an empty FIFO is taken,
and an eleventh on the next cycle is dropped.

Reports
-------

A report is transferred at a rising edge of ``core_clk`` at which ``pk_valid`` and
``pk_ready`` are both high. Once ``pk_valid`` is high it stays high, and ``pk_data``
stays unchanged, until the report is transferred or a core reset starts.

==========  =======  ===========================================================
Bits        Field    Meaning
==========  =======  ===========================================================
31          last     1 on the last report of a dwell
30:29       h        hypothesis: 0 = -4.5, 1 = -1.5, 2 = +1.5, 3 = +4.5 kHz
28:16       pos      slot position of the peak, 0 to 5,119
15:0        E        bin energy of the peak
==========  =======  ===========================================================

A dwell sends between one and eight reports in descending energy. With no peak above
the threshold it sends one report with last = 1 and every other bit 0.

Register map
------------

The address is ``awaddr[11:2]`` or ``araddr[11:2]``; bits 1:0 are ignored. An
address that is not in the table answers SLVERR, and a read of it returns 0.

======  ===========  ======  ===========  ===================================================
Offset  Name         Access  Reset        Fields
======  ===========  ======  ===========  ===================================================
0x000   ID           RO      0x50534348   block identifier
0x004   CTRL         WO      0            bit 0 START, bit 1 ABORT; reads return 0 with
                                          OKAY
0x008   CONFIG       RW      0x00001001   bits 5:0 DWELL_LEN, bits 12:8 SHIFT
0x00C   FA           RW      0x00000400   bits 15:0 false-alarm factor, 8 fraction bits
0x010   STATUS       RO      0            see below
0x014   IRQ_ENABLE   RW      0            bits 4:0, one for each IRQ_STATUS bit
0x018   IRQ_STATUS   RW1C    0            bit 0 DONE, 1 OVERFLOW, 2 REFUSED, 3 ABORTED,
                                          4 WARM
0x01C   NOISE_SUM    RO      0            bits 30:0, noise sum of the last search,
                                          loaded at the edge that presents the search's
                                          first report
0x100   TABLE[j]     RW      0x000007FF   j = 0 to 31 at 0x100 + 4j; bits 11:0 c,
 to                                       bits 27:16 d, both signed; j = 16m + k
0x17C
======  ===========  ======  ===========  ===================================================

Bits not named read 0 and are ignored on write. The reset value of every table entry
is c = 2047, d = 0.

STATUS bits:

===  =========  ==============================================================
Bit  Name       Meaning
===  =========  ==============================================================
0    WARM       512 samples written into the FIFO since core reset or the
                last drop. It rises at the edge that writes the 512th of
                them, one edge after that sample is presented at the pins,
                and falls one edge after a dropped sample is presented
1    ARMED      START accepted, waiting for a sample at position 0 that was
                written into the FIFO after WARM rose
2    RUNNING    dwell samples are entering the engine
3    DRAINING   the last dwell samples are on their way to the bins
4    SEARCHING  the peak search is running
5    REPORTING  reports are waiting to be taken
6    BUSY       any of bits 1 to 5
7    SAT        a bin write of the current or last dwell was clamped at
                65,535 (release 1.4 only)
===  =========  ==============================================================

Each bin holds 16 bits. In each slot after the first of a dwell, the bin store adds the
new energy to the stored bin, and a sum above 65,535 is written as 65,535. SAT is set
when such a clamped write occurs in any of the four hypotheses. The first slot writes
the energies as they are and never sets SAT, so a dwell of one slot never sets it.
SAT stays 1 until a START is accepted or a core reset starts. A refused START, an
ABORT, a drop and a ctrl reset leave it as it is. After DONE, SAT = 1 tells you that
the dwell just reported may have lost energy in a bin, and that CONFIG.SHIFT should be
raised for the next dwell.

SAT follows a clamped write with a fixed delay. Let W be the ``core_clk`` edge at which
the bin store registers the clamped word for its bank. SAT is 1 after edge W + 1. A
STATUS read returns SAT = 1 if the core registers its read data at edge W + 2 or
later, and the earlier value if it registers them at edge W + 1 or before. The bin
write of a sample is registered 31 edges after the edge T at which the engine takes the
sample from the input FIFO, once a frame (design plan, *Input bursts*), so W = T + 31
and the first read that can return the clamp is registered at T + 33.

IRQ_STATUS bits are set by the block and cleared by writing 1. ``irq`` is high while
any bit of IRQ_STATUS AND IRQ_ENABLE is 1, one to three ``ctrl_clk`` cycles after the
bit changes.

=========  ==================================  ==============================================
Bit        Set when                            Set at ``core_clk`` edge
=========  ==================================  ==============================================
DONE       the report with last = 1 is         R + 1, R being the edge of that transfer,
           transferred                         where STATUS.REPORTING also falls
OVERFLOW   a sample is dropped                 p + 2, p being the edge at which the dropped
                                               sample is presented at the pins
REFUSED    a START or ABORT is refused         the decision edge of the write (section
                                               *AXI4-Lite behaviour*)
ABORTED    a dwell ends without reports, by    one edge after the state returns to IDLE
           ABORT or by a drop
WARM       STATUS.WARM goes from 0 to 1        the edge at which STATUS.WARM rises
=========  ==================================  ==============================================

A bit set at edge e is 1 after e and stays 1 until software writes 1 to it or a core
reset starts. The enable bits act on ``irq`` alone: a bit of IRQ_STATUS is set whether
or not it is enabled, so software can poll it with the interrupt off. WARM is set once
each time the warm-up completes, so after a drop it is set again when 512 samples
have been written after the drop. A fall of STATUS.WARM, on a drop,
leaves IRQ_STATUS.WARM as it is.

Commands and writes
-------------------

A write to CTRL with bit 0 set is START, with bit 1 set ABORT. The core decides each
command at the write's decision edge, on its state in the cycle before that edge, and
the write response gives the verdict: OKAY if accepted, SLVERR if refused (REFUSED is
then set). An accepted ABORT returns the state to IDLE at that edge.

==============================  =================================================
Request                         Accepted when
==============================  =================================================
START                           state IDLE, WARM = 1 and DWELL_LEN in 1 to 60
ABORT                           state ARMED, RUNNING or DRAINING
START and ABORT in one write    never (SLVERR, REFUSED set)
CTRL write with neither bit     always (OKAY, nothing happens)
==============================  =================================================

A write to CONFIG, FA or the table while BUSY = 1 is refused with SLVERR and changes
nothing, so the settings of a dwell stay fixed from START to its last report. Writes
to IRQ_ENABLE and IRQ_STATUS are accepted at any time. A write to ID, STATUS or
NOISE_SUM answers SLVERR and changes nothing. Writes honour ``wstrb`` byte by byte;
a CTRL write whose byte 0 strobe is 0 carries no command.

Where requests meet
-------------------

============================================  ===================================================
Case                                          Outcome
============================================  ===================================================
AXI read and write waiting at the same edge   the bridge serves one access at a time and takes
                                              the write first, so a read of the same register
                                              returns the written value
AW and W in different cycles                  the write starts when both have been taken
hardware set and software clear of an         the set wins: the bit stays 1
IRQ_STATUS bit in one cycle
START or ABORT against the engine's own       decided on the state in the cycle before the
state change (warm-up lost, position 0,       decision edge. A START decided at p + 1 of a drop
end of DRAINING)                              is accepted and then cancelled by the drop, and
                                              one decided at p + 2 or later is refused until
                                              WARM is 1 again. DRAINING ends at edge W + 2 of
                                              the bin write of position 5,119 of the last slot
                                              (W = T + 31 as in *STATUS bits*), so an ABORT
                                              decided at W + 2 or earlier is accepted
Table, CONFIG or FA write during a dwell      refused with SLVERR (BUSY = 1)
Report backpressure across a dwell end        reports wait in the report buffer; the next START
                                              is refused until the last report is taken, and
                                              samples keep flowing through the first stage
Drop during a dwell                           the state returns to IDLE at p + 2, with no
                                              report, if it is ARMED, RUNNING or DRAINING in
                                              the cycle before p + 2. A sample
                                              dropped at or before edge W of the last bin
                                              write therefore cancels the dwell, and a later
                                              one leaves the search and its reports to
                                              complete. Either way the warm-up restarts
Drop during the warm-up                       the dropped sample is not counted, and the
                                              count starts again from 0, so STATUS.WARM
                                              stays 0 and IRQ_STATUS.WARM is not set until
                                              512 samples have been written after the drop.
                                              OVERFLOW is set
START as soon as WARM rises after a drop      accepted. Up to eight samples written before
                                              WARM rose still wait in the FIFO, and a sample
                                              at position 0 among them does not start the
                                              dwell, which starts at the next position 0
Write of 1 to IRQ_STATUS.WARM at the edge     the set wins: the bit stays 1, and a later write
at which WARM is set                          of 1 clears it
Write to IRQ_ENABLE at the edge at which      the status bit is set whatever the write does;
WARM is set                                   ``irq`` then follows the new enable value, so it
                                              rises 1 to 3 ``ctrl_clk`` cycles later if the
                                              write sets bit 4, and stays low if it clears it
Core reset during the warm-up                 the count restarts from 0 when the reset ends,
                                              and IRQ_ENABLE and IRQ_STATUS are 0; WARM is set
                                              when 512 samples have been written after the
                                              reset
Core reset that starts as the 512th sample    the reset clears both WARM bits with the rest of
is written                                    the status, so both read 0 after it
ctrl reset while IRQ_STATUS.WARM is 1         the bit and its enable are kept (core domain);
                                              ``irq`` is low during the reset and follows the
                                              bits again 1 to 3 ``ctrl_clk`` cycles after it
START accepted while a clamped write is in    the START clears SAT at the edge S that accepts
flight (release 1.4)                          it, unless the clamp register holds 1 there (W =
                                              S - 1): a set wins over the clear. A clamped
                                              write registered at edge S or later sets SAT
                                              again at its W + 1
ABORT followed at once by START               the samples that the aborted dwell had taken
(release 1.4)                                 still reach their bin writes, up to 29 edges
                                              after the edge that accepts the ABORT, and a
                                              clamped one among them sets SAT in the new
                                              dwell. Wait 16 ``ctrl_clk`` cycles after the
                                              ABORT's response before START if SAT must
                                              describe the new dwell alone
Core reset in the cycle of a clamped write    the reset clears SAT and empties the pipeline,
(release 1.4)                                 so SAT reads 0 after a reset of the minimum
                                              length, whatever write was in flight
============================================  ===================================================

AXI4-Lite behaviour
-------------------

The bridge accepts AW and W independently and serves one access at a time: while an
access is in progress all three ready outputs are low. An access starts at the
``ctrl_clk`` edge h of the handshake that completes it (the AR handshake, or the later
of AW and W). The core decides it at ``core_clk`` edge h + 2, its decision edge, and the
bridge registers ``bvalid`` or ``rvalid`` at h + 4, two ``ctrl_clk`` cycles after the
handshake. No response comes later than that, and a core reset can bring it earlier
(section *Resets*). Responses are OKAY (``00``) or SLVERR (``10``); ``bvalid`` and
``rvalid`` stay high until ``bready`` or ``rready``. A read that answers SLVERR returns 0.

Resets
------

Each reset pin is sampled on every rising edge of its clock, and the domain's logic is
in reset in each cycle that follows an edge at which its pin was low. Each reset
clears only its own domain. Below, F is the first and L the last ``core_clk`` edge at
which ``core_rst_n`` is low, so the ``ctrl_clk`` edges from F + 1 to L + 1 fall in the
core reset.

==============================================  =============================================
Situation                                       Behaviour
==============================================  =============================================
ctrl reset                                      ``s_axil_*ready``, ``bvalid``, ``rvalid`` and
                                                ``irq`` low; the core domain, its settings and
                                                a running dwell are untouched; an access whose
                                                request had already reached the core may have
                                                taken effect, but its response is not sent
core reset                                      every setting, the table and all status return
                                                to reset values, the FIFO and the pipeline are
                                                emptied, ``pk_valid`` is low, samples are not
                                                taken, and the ready outputs are low (below)
access started at or before F                   answered SLVERR at the first ``ctrl_clk`` edge
                                                after F, unless its response is registered at
                                                or before F
read with ARVALID high at a ``ctrl_clk`` edge   answered SLVERR at the edge of its last
from F + 1 to L + 1, and write with AWVALID or  handshake, without reaching the core
WVALID high, or its AW or W already taken, at
such an edge while it is the oldest write not
yet started
write presented behind such a write             served if the earlier write is answered after
                                                the reset, otherwise judged by the row above
through bus                                     keeps passing data during either reset
==============================================  =============================================

Minimum lengths: ``core_rst_n`` low for at least 4 ``core_clk`` cycles, ``ctrl_rst_n``
low for at least 2 ``ctrl_clk`` cycles. After either reset ends the block accepts an
AXI access at the first ``ctrl_clk`` edge at which the ready outputs are high, and
takes a sample at the first edge at which ``core_rst_n`` is high.

A core reset registers the ready outputs low at the first ``ctrl_clk`` edge at which
``core_rst_n`` is low: F, or F + 1 when F falls between two ``ctrl_clk`` edges. The
handshakes at that edge still see the ready values registered before it, so a transfer
can be taken at F, before the core is in reset, or at F + 1, one core cycle into the
reset. Either access is answered SLVERR by the rows above. After the reset, the ready
outputs reopen at the first ``ctrl_clk`` edge at least two ``core_clk`` edges after L
(L + 2 or L + 3), provided that no response waits to be taken. ``awready`` and ``wready``
are registered high there, except that the channel of a write half already taken stays
low, and that ``arready`` alone rises if no write half is held and ARVALID is high while
AWVALID and WVALID are low. The first transfer after the reset is therefore taken at
L + 4 or L + 5.

Scan
----

With ``scan_en`` high both clocks shift the eight chains from ``scan_in`` to
``scan_out``. ``scan_en`` must be 0 in functional mode.
