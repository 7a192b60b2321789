s16 and s17: make signoff with the release bars from a clean checkout (2.1)
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit de261d2
(``build`` a link to an empty folder, the locked files beside it for the lock
check). The layout had been built in that clone at 893c957; the commits
between change no input of the layout (the release rules, CI and records),
so make went straight to release 1.0, which it rebuilt to its digests for the
frozen check, and to the sign-off runs. The layout is r17: its DEF equals the
development build's byte for byte (463d206f...). Each configuration ran
whole, one after the other, with 8 jobs.

s16, the 850 MHz configuration::

  PASS  frozen       4 of 4 items passed, 760 s
  PASS  drc          3 of 3 items passed, 3442 s
  PASS  faults       4 of 4 items passed, 42 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine: 31 passed; not applicable: antenna, rebuilt, levels
  figures: ... cell_area_um2=12781 wire_length_um=1.2604e+06 power_mw=122.67 period_ns=1.176
           setup_slack_ns=0.19891 hold_slack_ns=0.014484 timed_endpoints=53414 ... throughput_mpps=425.17

s17, the 1 GHz configuration::

  PASS  frozen       4 of 4 items passed, 627 s
  PASS  drc          3 of 3 items passed, 3555 s
  PASS  faults       4 of 4 items passed, 53 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of s17 equals that of the whole 1 GHz run on the development
build of r17 but the mutant share: the release bars count the main bench
alone, which at 1 GHz leaves mutant 22 alive (28 of 30, as s15); the extra
bench kills it (v01).

Structure, crossings, equivalence with the synthesised netlist and with the
RTL all passed with the 1,126 spares in the netlist and needed no new
``[[allow]]`` or ``[[inserted]]`` entry: the spare gates' outputs are open, and
the spare flops feed only the next scan input, which both equivalence checks
hold idle with ``scan_en`` at 0. The structure check counts the 28 listed
constant outputs and 25 listed unread inputs as before. The DRC deck found
105,571 markers in 13 rules that stock blocks break too, which sign-off does
not judge (104,761 in 12 rules on 2.0); the rule added was not identified.
Mutants 7 and 108 survive as on 2.0.

Our own checks followed in the same make, on the same layout:

  ok   utilisation            60.4% of the core (39059.2 um2 of 64690.1 um2), at least 56%
  ok   slvt                   1333 of 83704 cells (1.6%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains                      (69 to 781 flops, 0 wrong bits)
  Verdict: EQUIVALENT                       (final netlist against the RTL, 68 s)
  Spare check: 1126 spares in 34 clusters (72 flops), 0 faults
  Spare check: PASS

No step of the make failed. The spare check of that make was the version of
de261d2, which compared the clusters with one another; after 9fe2cc3 the
clone ran ``make spare-check`` again with the check against the settings, on
the same layout, and it passed.

The record check of both runs compared the 2.1 figures with 2.0's record:
setup at 850 MHz +198.9 ps against +180.4 ps, at 1 GHz +68.4 ps against
+87.2 ps, both within 2% of the period. The records were renewed afterwards
(s18, s19).
