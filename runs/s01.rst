s01: whole sign-off run on the routed layout
============================================

The sign-off command ran whole, in both modes at SS, TT and FF, on the layout of
r03 as ``make gds`` builds it from the committed files (a second build in a fresh
folder gave the same DEF and netlist byte for byte). It was run with ``--record``,
which wrote ``runs/signoff.csv``. It took 46 minutes on 12 cores.

An earlier whole run on the same layout failed only on open rows that no longer
failed ("nothing fails under the pending row: remove the row"), and left power and
IR open because the configuration named the workload ``test=workload`` where the
bench prints ``test=workload,seed=1``. With the name fixed, power and IR passed in a
run of their own, and the rows were removed.

Report lines::

  PASS  slack        36 of 36 items passed, 864 s
  PASS  gatesim      24 of 24 items passed, 1396 s
  PASS  power        4 of 4 items passed, 1786 s
  PASS  routing      6 of 6 items passed, 1943 s
  PASS  ir           2 of 2 items passed, 2197 s
  PASS  drc          3 of 3 items passed, 2287 s
  PASS  clocks       16 of 16 items passed, 2764 s
  SIGNOFF PASS rpl_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ====================
Figure                           s01
===============================  ====================
Setup slack, func SS             +102.5 ps
Hold slack, func SS / FF         +17.6 ps / +3.9 ps
Setup slack, shift SS            +296.5 ps
Clock latency, skew, slew (TT)   338 ps, 53 ps, 35 ps
Port skew                        24 ps
Power on the workload            122.7 mW (110.5 in macros)
Static drop                      1.59% (11.1 mV)
Placed cells, cell area          92,061, 13,166 um2
Utilisation                      61.0%
Router markers, DRC markers      0, 0
Throughput                       425.2 Mpps
===============================  ====================

The worst setup path runs from ``u_ingress.g_capture[4].decode_q[11]`` to
``u_ingress.result_error`` and the worst hold path from
``u_commit.g_bypass[0].entry_window[421]`` into ``wd_in[37]`` of a pre-check window
macro. Antenna is not applicable because the kit has no antenna rules.

Not covered by this run: the macros' timing and power rest on their typical-only
views, so those figures are estimates. DRC sampled 140 of the die's 696 windows, as
the command does for a die of this size. The project's own checks (utilisation, SLVT
share, strap tracks, feed points, layers in the GDS, scan shift) passed on this
layout in the run recorded in ``own_checks.rst``.
