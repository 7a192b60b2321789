s08: make signoff from a clean checkout of 674fb0e
===================================================

``make signoff SIGNOFF_CORES=12`` again in the clean checkout of s07, after the
disk had been freed. The layout was up to date (its DEF and GDS equal e01's),
so make ran the sign-off command and our own checks only, in 52 minutes on 12
cores, with HOME unset and a CI run sharing the machine::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  faults       4 of 4 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS rpl_engine: 31 passed; not applicable: antenna, rebuilt, levels

  ok   utilisation            60.1% of the core (38909.5 um2 of 64690.1 um2), at least 56%
  ok   slvt                   1378 of 84405 cells (1.6%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains

Every figure equals s06's: setup +68.8 ps at SS, hold +21.4, +19.2 and
+12.5 ps at SS, TT and FF in both modes, 84,405 placed cells, 122.6 mW, IR drop
1.59% and 1.54%, and the frozen figures (51 added, 10 removed, 0 resized, 0
moved, 219 nets rerouted). The record check compares with the file that s06
wrote and passes. The bench in this run has the two cases of the 1.1 review,
which s06 did not.

The commits after 674fb0e add records and documents only.
