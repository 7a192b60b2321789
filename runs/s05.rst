s05: release run on r11
=======================

After s04, ``signoff run signoff/rpl_engine.toml --release`` ran on the same
layout in the same clone of commit 25a43d5, with the locked limits where the
lock check finds them. The release bars allow nothing open, and ``signoff/``
has no pending file. It passed in 41 minutes on 12 cores, with every figure
equal to s04's.

Report lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 352 s
  PASS  rtl          6 of 6 items passed, 505 s
  PASS  slack        36 of 36 items passed, 891 s
  PASS  gatesim      24 of 24 items passed, 1470 s
  PASS  power        4 of 4 items passed, 1797 s
  PASS  ir           2 of 2 items passed, 2162 s
  PASS  drc          3 of 3 items passed, 2165 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       4 of 4 items passed, 40 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures (as in s04): setup +68.8 ps at SS, hold +15.7 ps at SS and +9.6 ps at FF,
die 65,800 um2, cell area 12,626 um2, power 122.6 mW on the workload, 425.2 Mpps.
Not covered, as in s04: the macros' timing and power are estimates from their
typical-only views, DRC sampled 140 of the die's 696 windows, and LVS traced
metal to the cells' pins with the macros as black boxes.
