Core-reset rules, the end of SEARCHING and the power revision's gate table
==========================================================================

Five passages of the documents disagreed with release 1.7's RTL, and the directed test
``bridge_presented`` expected a rule that the RTL does not keep. The RTL is right in each
case, so the documents and the test were changed and no RTL, layout or sign-off run was
made. The tests are in ``tb/psch_directed_tb.sv`` and ran at 68b6b5e with ``make
directed-tests-all``.

Requests presented during a core reset
--------------------------------------

Serving a request presented during a core reset is no longer sought. The interface's rows
in *Resets* are the rule: every access that overlaps a core reset is answered SLVERR
without effect, and a request first presented after L + 1 is served at L + 4 or L + 5.
``bridge_presented`` now checks that rule and is no longer a listed miss. On the base RTL
(F and L as in the interface):

.. code-block:: text

   read of ID first presented at ctrl edge 284, core_rst_n low at edges 283 to 286
   AR taken at edge 290, answered SLVERR with 00000000 at edge 292
   read of ID first presented at ctrl edge 888, core_rst_n low at edges 883 to 886
   AR taken at edge 890, answered OKAY with 50534348 at edge 896
   write of 00005a5a to FA first presented at ctrl edge 1484, core_rst_n low at edges 1483 to 1486
   AW and W taken at edge 1484, answered SLVERR at edge 1486
   W taken at edge 2678, AW taken at edge 2708, answered SLVERR at edge 2710

A write presented at F + 1 with F odd is taken there, on the readies registered before the
reset, and answered SLVERR at once. FA reads its reset value after each refused write.

A write behind one that waits
-----------------------------

The row for requests presented during the reset said SLVERR for every write whose AWVALID
or WVALID was high. The bridge keeps one flag, ``write_spoil``, for the write being
collected. A second write presented behind a first whose W is held back sets it, but the
first write's refusal clears it, so the second is served once it is taken after the reset.
It is taken after the reset and its answer is true, so the row now names the oldest write
not yet started, and a new row gives the later write. Both cases of ``bridge_presented``:

.. code-block:: text

   AW taken at edges 2942 and 2970, W at 2966 and 2970, answers SLVERR at 2968 and OKAY at 2976
   AW taken at edges 3242 and 3252, W at 3244 and 3252, answers SLVERR at 3246 and SLVERR at 3254

In the second case the first write's W is taken at F + 1, so the second write is the
oldest one not yet started for the rest of the reset and is refused. CONFIG reads 0x305
after the first case and its reset value after the second.

Readies after the reset
-----------------------

The interface had ``awready`` and ``wready`` rise at the reopen edge in every case. The
bridge keeps its usual rules there: a read that waits alone gets ``arready`` in place of
the write readies, and a channel whose half of a write is already held stays closed.
``bridge_readies`` now reads the readies registered at the reopen edge X:

=================================  ===========  =====  ============
Case                               Reset low    X      Readies
                                                       (aw, w, ar)
=================================  ===========  =====  ============
read presented at X                1883-1888    1890   001
read presented at X                2182-2187    2190   001
AW held from before the reset      2483-2488    2490   010
W held from before the reset       2783-2787    2790   100
AW held, read presented at X       3083-3088    3090   010
nothing presented                  3383-3386    3388   110
=================================  ===========  =====  ============

End of SEARCHING
----------------

The plan's state table said that SEARCHING is left where the search ends. The state moves
to REPORTING one edge later, at the edge that loads and presents the reports. ``search_end``
runs three one-slot dwells of zero samples, each a single pass with the zero report. The
first gives the edge P that registers ``pk_valid``. The second and third dwells repeat it
two slots later each, the third with its samples one edge later, and each places one STATUS
read at the ctrl edge that falls at P - 2 or P - 1:

.. code-block:: text

   first report presented at edge 117844
   STATUS read taken at edge 230482 returns 00000051
   first report presented at edge 230484
   STATUS read taken at edge 343124 returns 00000061
   first report presented at edge 343125

A read taken at h returns the state after h + 1, so the state after P - 1 is SEARCHING and
the state after P is REPORTING. The five sources give the same edges.

Gate table of the power revision
--------------------------------

The rows for the sample input followed the warm-up count in samples taken, which was tried
and taken back. The register list of release 1.7's ``lp`` synthesis, from its release
run, gives 10 flops behind the warm-up gate (enable ``rst | lose | push & !warm``), 30 behind
each of the eight store gates and 30 behind the frame gate (``frame_warm`` added). The 128
new gates clock 4,952 of the 7,080 flops, and 1,421 more sit directly behind release 1.0's
bin gate and lane gates. The load rates in the table are those measured on release 1.5 and were not
measured again.

Tests
-----

``make directed-tests-all`` at 68b6b5e:

===============  ================  ==============  ===========  ============
Sources          bridge_presented  bridge_readies  warm_drop    search_end
===============  ================  ==============  ===========  ============
base             pass              pass            pass         pass
release 1.1      pass              pass            pass         pass
release 1.3      pass              pass            pass         pass
release 1.4      pass              pass            pass         pass
release 1.5      pass              pass            pass         pass
===============  ================  ==============  ===========  ============

20 of 20 runs passed in 63 s. Each changed check was also run on a bad input, a copy of the
base RTL in the build folder with one change:

=================================================  ==========================================
Bad input                                          Result
=================================================  ==========================================
requests presented in the reset not marked,        ``bridge_presented`` fails (reads and the
with ``write_seen = aw_in & w_in`` and             write at F + 2 answered OKAY),
``read_seen = ar_in``                              ``bridge_readies`` fails
readies reopened without ``!core_rst``             ``bridge_presented`` fails (transfers two
                                                   edges early), ``bridge_readies`` fails
                                                   (readies high before X)
``write_spoil`` kept after a refusal               ``bridge_presented`` fails (later writes
                                                   answered SLVERR)
REPORTING entered one edge after the search ends   ``search_end`` fails (STATUS 0x51 after P)
RTL of 3baabe0                                     ``bridge_presented``, ``bridge_readies``
                                                   and ``warm_drop`` fail
=================================================  ==========================================

``search_end`` passes on the RTL of 3baabe0 and on the three bridge changes, as it should.
The locked testbench, the unit tests and the sign-off were not run, because no RTL changed.
