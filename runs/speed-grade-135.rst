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
