s03: whole sign-off run on r09, recorded
========================================

The sign-off command ran whole on r09 with ``--record``, in both modes at SS, TT
and FF, with every corner on the trimmed RC rules. It passed, with the planted
faults counted for the first time, and wrote ``runs/signoff.csv`` (the layout
changed on purpose since s01: chains by clock branch and leaf, SRAM clock pins on
their own buffers, the hold ECO). It took 41 minutes on 12 cores, with at most
30 GB in use.

Report lines::

  PASS  equiv        6 of 6 items passed, 275 s
  PASS  rtl          6 of 6 items passed, 442 s
  PASS  slack        36 of 36 items passed, 713 s
  PASS  gatesim      24 of 24 items passed, 1293 s
  PASS  power        4 of 4 items passed, 1589 s
  PASS  ir           2 of 2 items passed, 1932 s
  PASS  drc          3 of 3 items passed, 2030 s
  PASS  faults       4 of 4 items passed, 36 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpl_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============================  ===================  ===================
Figure                          s01 (r03)            s03 (r09)
==============================  ===================  ===================
Setup slack, func SS            +102.5 ps            +68.8 ps
Hold slack, func SS / FF        +17.6 / +3.9 ps      +15.7 / +7.8 ps
Setup slack, shift SS           +296.5 ps            +285.2 ps
Clock latency, skew, slew (TT)  338, 53, 35 ps       329, 52, 38 ps
Power on the workload           122.7 mW             122.6 mW
Static drop VDD / VSS           1.59% / 1.54%        1.59% / 1.54%
Cell area                       13,166 um2           12,625 um2
Wire length                     1.348 m              1.412 m
==============================  ===================  ===================

The worst setup path is ``u_ingress.g_capture[4].decode_q[9]`` to
``u_ingress.result_error`` (r09 record). The worst hold path, +7.8 ps at FF, runs
from ``pd_data[6]`` into ``u_precheck.in_key[47]``. Its budget counts from a
register clock pin near the mean arrival, which sign-off picked on the routed
layout and the flow at the tree stage, 7 ps apart at FF, so the flow's ECO saw it
at +15 ps. The ECO now reads the budgets again after routing (r10).

Power hardly moved, because 110.5 mW of it is the macros' estimate; the 7,500
fewer hold cells show in the cell area. Not covered: the macros' timing and power
rest on their typical-only views, and DRC sampled 140 of the die's 696 windows.
