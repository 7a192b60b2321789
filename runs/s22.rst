s22: release runs of the 2.2 configurations
===========================================

In the clean checkout of s20, pulled to the commits that add the records of
s20 and s21 (records, documents and the paths script of the change; no input
of the layout or of a check changed), each configuration ran with the release
bars by the sign-off target, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CONFIGS=signoff/rpl_engine_eco.toml`` (and the same for the 1 GHz
configuration), which runs the configuration and then the own checks.

850 MHz, commit 6c05875, started 09:59, verdict at 11:16::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 487 s
  PASS  lvs          7 of 7 items passed, 762 s
  PASS  mutants      ...                4593 s
  PASS  drc          3 of 3 items passed, 4643 s
  PASS  faults       4 of 4 items passed, 42 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals that of s20. That make was started with ``-o`` on the
layout files, so that it would not rebuild the changed layout while the 1 GHz
record run read it; the make of the own checks that it runs did not get the
``-o``, found the stage's scripts newer than its outputs and made the change
again (DEF 7699cb3d... once more, byte for byte), and the own checks then
passed on it, the make ending at 11:30 with exit 0::

  ok   utilisation            60.4% of the core (39059.2 um2 of 64690.1 um2), at least 56%
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains
  Verdict: EQUIVALENT (exit 0)      patched RTL's synthesis against the patched RTL, 61 s
  Verdict: EQUIVALENT (exit 0)      changed netlist against that synthesis, 71 s
  Spare check: 51 spares used by the change, 11 pins moved
  Spare check: PASS
  nets changed: 89 (89 touched by the plan, 0 extra)
  Route difference: PASS
  ok   gds_diff   only metal and via layers differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The first release run of the 1 GHz configuration, which had
started beside it, lost its GDS while the stage rewrote it (DRC and LVS:
``there is no file build/eco/pnr/final.gds``) and was stopped.

1 GHz, commit 395abd8, started again at 11:20 with nothing left to make, verdict
at 12:28::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 683 s
  PASS  lvs          7 of 7 items passed, 1016 s
  PASS  drc          3 of 3 items passed, 3785 s
  PASS  mutants      2 of 2 items passed, 3798 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals that of s21. The own checks of this make were still
running when the session ended; they passed on the same layout in the 850 MHz
make above. So both 2.2 configurations pass with the release bars, but in two
makes after the record runs, not in one uninterrupted ``make signoff``.
