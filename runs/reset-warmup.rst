Bridge across a core reset, dwell start after a drop and the crossing pairs
===========================================================================

Three faults of the RTL and one weak check were mended in every current release, and each
revision was laid out anew from its RTL as release 1.7. The RTL changes are the same in
``rtl/`` (releases 1.1 to 1.4 through their patches) and in ``lp/rtl`` (release 1.5 and the
compact outline). The tests are the directed testbench ``tb/psch_directed_tb.sv``
(``make directed-tests-all``), and the release record is *Pinyon-PSCH release 1.7*.

Readies across a core reset
---------------------------

The bridge opened its ready outputs on ``core_rst``, the core's registered reset, alone.
With ``arvalid`` first sampled at ctrl edge 78 and ``core_rst_n`` low from edge 78, it
registered ``arready`` high at edge 78 and took the read at edge 80, although the core had
been in reset for two cycles. ``open_next`` now also takes the pin, as the ctrl reset's
``rst_next`` does, so the readies close at the first ctrl edge that samples the pin low.
A reset that starts between two ctrl edges still meets a transfer at the next ctrl edge,
one core cycle into the reset, and that access is answered SLVERR.

Request presented during a core reset
-------------------------------------

The bridge marks a request whose valid is high, or a write with one half taken, at a ctrl
edge while the core is in reset, and answers it SLVERR once it is taken after the reset.
Serving such a request normally, as the interface's section *Resets* then said, was tried
by marking only an access with its AR or both AW and W taken. The locked testbench then
failed three of its 16 runs on the base RTL:

.. code-block:: text

   fail run/test=reset_core: [1952182.09 ns] the access in flight at a core reset answered 00
   fail run/test=reset_core,seed=2,case=slope: [1991498.29 ns] the access in flight at a core reset answered 00
   fail run/test=reset_both,seed=3,verilator+rand+reset+2: [16991.07 ns] FA after a reset (00c)
        reads 0000e000, expected 00000400

The testbench holds a request presented as a core reset starts to be in flight, so it must
be answered SLVERR and must not write FA. That part was taken back, and the interface now
states the rule that the RTL keeps. The directed test ``bridge_presented`` still expected
the other rule in these runs and failed on every release. It checks the interface's rule
since the run record *Core-reset rules, the end of SEARCHING and the power revision's gate
table*.

Dwell start after a drop
------------------------

A dwell starts on the first sample at position 0 that the engine takes at or after the edge
that accepts START. WARM rose when the 512th sample after a drop was written into the FIFO,
with up to eight of them still waiting, so the first dwell sample could be the 505th after the
drop and its correlation reached 510 samples back, across the lost sample. With nine samples
of I = 127, Q = -128 before a drop at position 4,611 and zeros after it, the dwell reported
``8000ffff`` in place of the zero report.

The first mend counted the warm-up in samples taken instead. The locked testbench of release
1.1 then failed run ``overflow`` on the power revision ("irq did not rise at a warm-up
completed one sample ahead of a drop with WARM enabled"): there the 512th sample is still
in the FIFO when the next one is dropped, and the testbench requires WARM to rise. WARM is
therefore counted in samples written again, and each FIFO entry now keeps the value of
``warm`` at its write. The dwell control arms only on a sample written after WARM rose,
which follows at least 512 samples written since the drop.

Tests before and after
----------------------

``make directed-tests`` on the RTL of 3baabe0 and of ce6b826, in the simulator:

=====================  ====================================================  ============
Test                   3baabe0                                               ce6b826
=====================  ====================================================  ============
``bridge_readies``     fail: readies 001 at ctrl edge 80, a transfer taken   pass
                       there (four resets)
``warm_drop``          fail: the dwell reported ``8000ffff``                 pass
``bridge_presented``   fail (expected the request served)                    fail (the
                                                                             same)
=====================  ====================================================  ============

On ce6b826 ``make directed-tests-all`` gave 15 of 15 runs as expected over the base RTL and
the sources of releases 1.1, 1.3, 1.4 and 1.5, in 27 s. ``warm_drop`` checks that the sample
at position 0 written before WARM rose is still in the FIFO when the START is decided, so
that the case is exercised. The locked testbench passed 16 of 16 runs on the base RTL and
on the sources of releases 1.1 and 1.5, the unit tests 5 of 5 with their five mutants
caught, and the unit equivalence 12 of 12 units.

Crossing pairs
--------------

``crossing_pairs`` took a capture flop only where a flop of the other clock reached it
through buffers and inverters alone. In release 1.5 that found one core-to-ctrl pair,
``u_axil.ack_last``, of the 17 ctrl registers that take data from ``core_clk``. The pairs
now come from the launch and capture registers of every timing path between the two clocks,
with scan pins and ports left out, and a clock gate counts with its enable latch at its CLK
pin. The clock balance aims the ctrl root chain at their mean, and ``make clock-insertion``
judges every pair in both directions at both corners. After the tree of the power revision,
on placement estimates, it found 144 pairs (99 core to ctrl, 45 ctrl to core). The flop pairs
lay within 0.095 ns, and the enable latch of ``u_axil.u_rdata_gate`` lay 0.505 ns (slow) and
0.269 ns (fast) ahead of its launch register ``core_rst_q``. A gate's latch is clocked ahead
of the leaves below it by the gate's own delay and its subtree, so this pair cannot come
within 0.2 ns while the 32 flops below the gate stay within 0.2 ns of their own launch
registers. The figures of every revision on its extracted layout are in the release record.

Cell area
---------

The layouts came out with more cell area than the earlier releases, at nearly the same
synthesized size. Release 1.0's base, rebuilt at 3baabe0, gave 881,120 um2 (its release
figure), and at ce6b826, as the frozen outlines' reference, 901,630 um2 from 41,293
synthesized cells against 41,458. Its routed ECO added 850 setup buffers and 564 hold
buffers, against 3 and 322 at 3baabe0, because the new placement's worst path read
0.915 ns against the ECO's aim of 1.1 ns. Repair is chaotic in the placement, and three revisions end just over
the top of their utilization window (release record, section *Own checks*).
