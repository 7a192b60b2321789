s14 and s15: make signoff with the release bars from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` in a clean clone of
commit 2336cf8 (``build`` a link to an empty folder, the locked files beside it for the
lock check). The layout had been built in that clone at 06ab9e1, and
the commits between change no input of the layout (the planted faults, the
extra bench, the CI grade check and the record), so make went straight to the
sign-off runs. The layout is r15 (DEF ff324e1d...), release 1.0 was rebuilt to
its digests for the frozen check, and each configuration ran whole, one after
the other.

s14, the 850 MHz configuration::

  PASS  frozen       4 of 4 items passed, 663 s
  PASS  faults       4 of 4 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine: 31 passed; not applicable: antenna, rebuilt, levels

s15, the 1 GHz configuration::

  PASS  frozen       4 of 4 items passed, 663 s
  PASS  faults       4 of 4 items passed, 60 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Our own checks followed in the same make, on the same layout, and passed
(make exited 0)::

  ok   utilisation            60.2% of the core (38948.6 um2 of 64690.1 um2), at least 56%
  ok   slvt                   972 of 84061 cells (1.2%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains
  Verdict: EQUIVALENT (exit 0) ... eqcheck exit 0 after 70 s

The last line is the equivalence of the final netlist with the RTL, which
runs in ``make own-checks`` from 06ab9e1 on.

The figures equal those of the record runs (s13 at 850 MHz, s12 at 1 GHz), as
the record check confirms within its 2%. Neither ``signoff/`` nor ``tb/`` has
a pending file, so no item was open (the locked ``tb/pending`` lets the
project list items, and it lists none). The mutant check at a release counts
the main bench alone: 29 of 30 at 850 MHz and 28 of 30 at 1 GHz (mutant 22 is
caught by the extra bench, v01).
