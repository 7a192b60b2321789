s04: make signoff from a clean checkout
=======================================

A fresh clone of commit 25a43d5, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_CORES=12`` in one go: the stack trim, synthesis, the
layout to GDS (r11), the sign-off command's whole run in both modes at SS, TT
and FF, and our own checks. It ended with exit 0 after 63 minutes, of which the
layout took 13. The final DEF of r11 is byte for byte that of r10, built the day
before in another folder. A CI run shared the machine for 33 of those minutes.

Report lines::

  PASS  equiv        6 of 6 items passed, 468 s
  PASS  rtl          6 of 6 items passed, 726 s
  PASS  slack        36 of 36 items passed, 1588 s
  PASS  gatesim      24 of 24 items passed, 2297 s
  PASS  faults       4 of 4 items passed, 40 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check was not applicable because the clone stood where the locked
limits could not be found; the release run s05 ran it on the same layout. Our
own checks::

  ok   utilisation            60.1% of the core (38903.9 um2 of 64690.1 um2), at least 56%
  ok   slvt                   1377 of 84364 cells (1.6%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains

Worst paths, func mode::

  setup SS  +68.8 ps  u_ingress.g_capture[4].decode_q[9] -> u_ingress.result_error
  hold  SS  +15.7 ps  lr3_data[37] -> u_ingress.g_capture[3].data_q[37]
  hold  FF   +9.6 ps  lr3_data[37] -> u_ingress.g_capture[3].data_q[37]

Hold recovery
-------------

Before is the layout of r03 signed off in s01, after is r11 signed off here.
Hold cells are counted by the stage report of the routed layout, cells and
utilisation by our own check, slack, area and power by the sign-off command.

===============================  ==================  ==================
Figure                           r03, s01            r11, s04
===============================  ==================  ==================
Hold cells                       10,770              3,227
before SRAM inputs (pins)        471 (628)           60 (60)
before scan inputs               6,487               1,050 (1,013 pins)
on other paths                   3,812               2,117
Placed cells                     92,061              84,364
Cell area                        13,166 um2          12,626 um2
Utilisation                      61.0%               60.1%
Hold WNS, SS / FF                +17.6 / +3.9 ps     +15.7 / +9.6 ps
Setup WNS, SS                    +102.5 ps           +68.8 ps
Power on the workload (TT)       122.7 mW            122.6 mW
===============================  ==================  ==================

The plan expected about 1,400 hold cells before the SRAM inputs (review R7).
There are 60, because each SRAM clock pin hangs on a buffer of its own that the
tree balances with the registers, 15 to 36 ps ahead of their mean at SS, and
because most macro input nets have logic between flop and pin. Power barely
moved, since 110.5 mW of the 122.6 mW is the macros' estimate.

FF hold ended 0.4 ps short of the 10 ps that we aimed at. The worst ends are
lane inputs: the flow's ECO saw them at +15.0 ps by the router's extraction,
sign-off at +9.6 ps by its own. We have not separated how much of the 5.4 ps
comes from the extraction of the input wire and the clock nets and how much from
the reference pin that each picks for the port budgets. An ECO aim that covers
that gap on port paths, or an ECO on sign-off's extraction, is the next step.
Setup at SS came out 34 ps lower than in s01 on a path whose routed slack has
moved between +53 and +105 ps from run to run (r07 to r10), because setup repair
aims at 0 ps on estimated wires.
