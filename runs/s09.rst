s09: release run of 1.1
=======================

``signoff run signoff/rpl_engine.toml --release --out build/signoff/release
-j 12`` in the clean checkout of s08, on the same layout, 44 minutes::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS rpl_engine: 31 passed; not applicable: antenna, rebuilt, levels

The release bars allow nothing open, and ``signoff/`` has no pending file.
Release 1.1 is this layout. Not covered, as in s08: the macros' timing and power
are estimates from their typical views, and the DRC deck ran on the default
draw of 140 windows (run d01 has the further draws).
