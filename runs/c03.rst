c03: CI with the release 2.2 bench on the patched copy
======================================================

CI now ends its function group with the release 2.2 bench. ``make eco-src``
writes the patched copy, and ``make eco-function-850`` runs the bench,
coverage and mutants of the 850 MHz configuration on it with the group's 7
jobs, beside the early run. We ran ``env -u HOME .ci/run`` on a fresh clone of
45f44b2 with this change and the release 2.1 target, with its own build
folder, once r20 had ended. A release 2.2 sign-off run and a slack run shared
the machine::

  PASS platform (1 s)      PASS grades (0 s)        PASS synth (39 s)
  PASS place (321 s)       PASS floorplan (26 s)    PASS function (598 s)
  PASS xcheck (1 s)        PASS formal (3 s)        PASS whitebox (67 s)
  PASS equiv (82 s)        PASS probes (1 s)        PASS early (840 s)
  PASS eco-src (0 s)       FAIL eco-function (303 s)
  13 passed, 1 failed in 1228 s

The bench patch of release 2.2 was not yet in the repository, so the copy
held the patched RTL with the 2.1 bench. That bench expects the 2.1 ID, and
three of its runs failed on the new one, which stopped coverage and mutants::

  FAIL  bench        13 of 16 items passed, 162 s
  fail run/test=registers,seed=1: BENCH FAIL (3 errors), after: [816373] ERROR: ID: register 0x0000 read 0x52504c03, expected 0x52504c02

The failure is the one expected, and the summary counted the step. The run took
20 minutes 28 seconds. The flow group set it (1,226 s), with the early run at
840 s against 524 s in c02 because of the load. The function group ended at
1,055 s with the release 2.2 step cut short.

To time that step in full, we ran ``make eco-src`` and ``make
eco-function-850 SIGNOFF_CORES=7`` once more in the same clone, with a draft
of the bench and model patches copied into ``eco/`` and removed afterwards.
It passed in 438 s (bench 16 of 16, mutants 2 of 2) on a lighter load. With
that step the function group comes to about 1,190 s, close to the flow group,
so CI should stay near 20 minutes.

Not measured: CI with the finished bench patch, and CI on an idle machine.
Until the bench patch is committed, the eco-function step fails in CI.
