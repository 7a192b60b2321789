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
passed on it. The first release run of the 1 GHz configuration, which had
started beside it, lost its GDS while the stage rewrote it (DRC and LVS:
``there is no file build/eco/pnr/final.gds``) and was stopped.

@@S23@@
