s11: make signoff from a clean checkout of 4d403b6 (failed)
===========================================================

``make signoff SIGNOFF_FLAGS="--record --release"`` in a clean clone of
4d403b6. The layout came out byte for byte equal to the dev build of r15 (DEF
ff324e1d...), release 1.0 was rebuilt to its digests, and the own checks then
in ``make own-checks`` passed (layout targets, GDS layers, scan shift of 16
chains). Both sign-off runs stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record and the release bars need runs of their own. The 850 MHz record
run that followed in the same checkout, beside the 1 GHz one (s12), was killed
by the kernel for memory after ``crossings`` (the command's own process held
11 GB, and the two runs with their timers over 40 GB). It left child timers
running, which were stopped by hand. Two whole runs do not fit the machine
side by side; every later run went alone. The run recorded nothing.

The own checks of this make did not include the equivalence of the final
netlist with the RTL, which the first draft of r15's record claimed. It was
added to ``make own-checks`` and runs in s14.
