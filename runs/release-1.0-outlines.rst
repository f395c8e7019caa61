Release 1.0's outlines from the current RTL
===========================================

``make signoff`` builds the base, release 1.0's outline, from the RTL in ``rtl/``, which
has release 1.7's reset and warm-up changes, and ``make signoff FLOW_VARIANT=strip`` builds
the strip revision. At da3e7b1 neither gave ``SIGNOFF PASS``: one port buffer in each broke
its capacitance limit at sign-off's slow corner, and ``runs/signoff.csv`` still held
release 1.0's figures for both. This record gives the runs, the causes, the change and the
runs after it. Every run here started from an empty build folder on this machine.

Runs at da3e7b1
---------------

``make signoff`` (base) and ``make signoff FLOW_VARIANT=strip`` ran side by side in two
clones. The base's sign-off run was stopped after ``lvs``, before ``drc`` ended, once the
checks below had been read; the strip revision's sign-off process was stopped by the
machine's out-of-memory killer after ``lvs``, while four sign-off runs shared the machine,
so neither gave a verdict line. The checks that failed before that:

.. code-block:: text

   psch-base   FAIL electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst output10443/X 320.8 fF (at most 300)
   psch-base   FAIL electrical  capacitance/shift/slow_1p08V_125C: 1 pins over; worst output10443/X 320.8 fF (at most 300)
   psch-strip  FAIL electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst output10451/X 303.2 fF (at most 300)
   psch-strip  FAIL electrical  capacitance/shift/slow_1p08V_125C: 1 pins over; worst output10451/X 303.2 fF (at most 300)

Every other check that ran passed in both. The record check ran in neither; the record runs
below give the figures that it compares.

Capacitance
-----------

``output10443`` is the port buffer of ``pk_data[30]``, an ``sg13g2_buf_1`` (300 fF limit at
slow) placed at (1686.72, 1961.82) um, about 1,065 um west of its pin at (2751.84, 2006.82)
um on the north edge. The routed ECO (``tools/eco.tcl``) repairs limits on its own
extraction with the kit's nominal rules, on which the net held 286.8 fF (a read of
``5_2_route.odb`` in laypnr). The sign-off's slow corner takes the capacitance times 1.12
(its note: ``IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88``), which gives 320.8 fF. A net between 1/1.12 (89%) of a limit and the
limit therefore passes the ECO and fails the sign-off. The strip revision's
``output10451``, the port buffer of ``pk_data[9]`` and also an ``sg13g2_buf_1``, stands at
(1638.24, 1965.60) um, about 1,194 um west of its pin at (2832.48, 2006.82) um, and its net
read 272.2 fF on the same extraction and 303.2 fF at sign-off. Why the placer put these
buffers far from their pins was not examined.

The ECO now ends, after its timing repair, with ``repair_design -cap_margin 15`` on
extracted wires in the base and the strip revision (``PSCH_CAP_ECO`` in
``flow/config.mk``). In a trial on the base's routed layout of da3e7b1, one session ran
the repair at margins of 11, 13 and 15% in turn: the first found this one net, and the
other two found none after it. In both revisions the step resized the one
buffer to ``sg13g2_buf_2`` (600 fF limit) in place; a comparison of the component lines of
each ``6_final.def`` with those of da3e7b1, fill cells left out, differs in that cell alone.
The other revisions do not run the step, so their layouts stay those of release 1.7.

Record
------

``runs/signoff.csv`` held release 1.0's rows for ``psch-base`` and ``psch-strip``. Release
1.7 changed the RTL and wrote new rows for the nine revisions of releases 1.1 to 1.6, but
not for these two. Record runs (``signoff run ... --record --only
bench,placement,slack,power,size,routing,constrained,exceptions,electrical``) on the layouts
of bf6a244 passed every check they ran and wrote the new rows:

==================  ===========  ===========  ===========  ===========
Figure              base, 1.0    base, now    strip, 1.0   strip, now
==================  ===========  ===========  ===========  ===========
Cell area (um2)     881,120      901,632      881,974      879,013
Power (mW)          50.876       53.029       51.209       52.107
Setup slack (ns)    +0.953       +1.133       +1.026       +0.523
Hold slack (ns)     +0.056       +0.067       +0.075       +0.070
Cells at synthesis  41,458       41,416       41,458       41,416
Timed endpoints     37,893       37,938       37,893       37,938
Wire length (um)    3,716,240    3,912,250    3,780,240    3,786,400
==================  ===========  ===========  ===========  ===========

The base's cell area, power and setup slack, and the strip revision's setup slack, lie
outside the record check's bounds (2% of the figure, or 2% of the period for a slack) of the
rows of release 1.0. The die, core, period, bench cycles and exception counts are unchanged.

Runs at cb7f601
---------------

``make signoff`` and ``make signoff FLOW_VARIANT=strip`` ran at cb7f601 side by side, each
in a clone with an empty build folder; the strip revision's run built its own base first.
They wrote the same ``6_final.def`` files as the layouts of the record runs.

==================  =============================  =============================
Figure              ``base``                       ``strip``
==================  =============================  =============================
Verdict             ``SIGNOFF PASS``, 30 passed    ``SIGNOFF PASS``, 31 passed
Sign-off run        80 min                         71 min
Setup, slow         +1.133 ns                      +0.523 ns
Scan shift, slow    +7.195 ns                      +6.885 ns
Hold, fast          +0.067 ns                      +0.070 ns
Electrical          19 of 19 items passed          19 of 19 items passed
Record              15 of 15 items passed          15 of 15 items passed
DRC                 862 rules, 0 markers           862 rules, 0 markers
Router violations   0                              0
Overflow            45                             40
Static IR drop      0.060%                         0.063%
Power               53.029 mW                      52.107 mW
Utilization         42.20%                         47.86%
Own steps           9 of 10 (``floorplan``)        10 of 11 (``handoff``)
==================  =============================  =============================

Overflow is that of the flow's last global route; the detailed router left no violation, and
the IR drop is the larger of the two rails. Both runs ran without the release bars, as the
two commands above do. The base's step ``floorplan`` fails on the utilization below; the
strip revision's step ``handoff`` wrote and checked its 16 views, and its pin comparison
kept all 409 pins and failed on the base's utilization alone. The excerpts are
``runs/psch-base-cb7f601.txt`` and ``runs/psch-strip-cb7f601.txt``, written by
``scripts/run_excerpt.sh``.

Still open
----------

- The base's utilization is 42.20% of the core against 42% (901,632 um2 of cells, 12,605
  um2 over), and the same cells would fill 48.27% of the strip outline against 48%. The
  strip revision's own layout reads 47.86%. The own step ``floorplan`` of the base fails,
  and so does the pin comparison of every revision that compares with the base
  (``signoff/pending``).
